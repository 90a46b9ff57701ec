Runs
====

Each row is one run of the flow that decided something. Times are at the slow corner. Synthesis slack is the
synthesis estimate (ideal clocks, wires by fan-out, before repair). Area is the standard-cell area, without the
macros. A dash marks a figure the run did not reach. Each record named in the first column gives the paths,
diagnosis and fix.

========================== ===================== ========== ========== ====== ======== ===== ============ ========
run                        stage reached         WNS (ps)   TNS (ns)   hold   overflow DRC   area (um2)   commit
========================== ===================== ========== ========== ====== ======== ===== ============ ========
`synth_partial`_           synthesis, 2 units    -206       -22.3      --     --       --    13,735       86ef760
                           as black boxes
========================== ===================== ========== ========== ====== ======== ===== ============ ========

.. _synth_partial: synth_partial.rst
