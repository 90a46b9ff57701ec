Plan of mrx_rx
==============

Signals between units
---------------------

The request side (``mrx_ingress``, ``mrx_tracker``, ``mrx_cpl_cache``,
``mrx_cpl_queue``, ``mrx_csr``) and the buffer side (``mrx_wbuf_alloc``,
``mrx_wbuf_bank``, ``mrx_xbar``, ``mrx_media_port``) meet at the signals
below. All are in the core domain, and ``rst`` is the synchronised core
reset, active high.

========================== ========================== ======= ====================================================================
signal                     from, to                   width   meaning
========================== ========================== ======= ====================================================================
``alloc_handle``           alloc, ingress             11      a free line whose bank can take a line launched in this cycle
``alloc_ok``               alloc, ingress             1       ``alloc_handle`` is valid
``alloc_take``             ingress, alloc             1       the line ``alloc_handle`` is reserved in this cycle; only with ``alloc_ok``
``free_even``              alloc, ingress             11      free, unreserved lines in banks 0, 2, 4 and 6
``free_odd``               alloc, ingress             11      free, unreserved lines in banks 1, 3, 5 and 7
``wbus_valid``             ingress, banks             1       registered in the cycle of ``alloc_take``: a line is on the write bus in the next cycle
``wbus_handle``            ingress, banks             11      its handle
``wbus_data``              ingress, banks             512     the line
``wbus_meta``              ingress, banks             128     {mask[63:0], addr[39:0], tag[15:0], ld_id[3:0], 4'b0001}
``release_valid``          request side, alloc        1       the line ``release_handle`` is no longer needed (dropped, replayed or refused write)
``release_handle``         request side, alloc        11      its handle
``cmd_push``               request side, ports        4       one-hot: ``cmd_word`` enters port p's command queue
``cmd_word``               request side, ports        96      the ``mpN_cmd`` word
``cmd_pop``                ports, request side        4       port p's command left on its pins (``cmd_valid`` and ``cmd_ready``)
``read_ack_valid``         ports, tracker             4       port p has a read acknowledge
``read_ack_entry``         ports, tracker             4 x 8   its tracker entry
========================== ========================== ======= ====================================================================

The request side reserves a command queue slot of a header's port when the
header leaves the ingress queue, and keeps its own count of slots in use:
one up at that reservation, one down for each ``cmd_pop``, and one down if
the header issues no command. Port p's queue holds ``CMDQ_DEPTH`` commands.

``wbus_*`` come straight from registers in ``mrx_ingress``. The buffer side
writes the line into bank ``wbus_handle[10:8]`` at a fixed number of cycles
after ``alloc_take``, and ``mrx_wbuf_alloc`` offers only lines of banks
whose write slot falls on that cycle. A write command is pushed no earlier
than three cycles after its ``alloc_take``, and the line is then written.
