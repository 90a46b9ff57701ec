module mrx_cpl_queue
  import mrx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     reserve,
  input  logic                     cancel,
  output logic                     room,

  input  logic                     push,
  input  logic [CPL_USED_BITS-1:0] push_data,

  output logic                     cpl_valid,
  output logic [CPL_BITS-1:0]      cpl_data,
  input  logic                     cpl_ready
);

  // the output register is one of the CPLQ_DEPTH slots
  localparam int STORE_DEPTH = CPLQ_DEPTH - 1;

  logic [CPL_USED_BITS-1:0] store [STORE_DEPTH];
  logic [3:0]               write_ptr;
  logic [3:0]               read_ptr;
  logic [3:0]               stored;
  logic [4:0]               used;
  logic                     out_valid;
  logic [CPL_USED_BITS-1:0] out_data;
  logic                     take;
  logic                     out_load;
  logic                     from_store;
  logic                     store_write;
  logic                     store_read;
  logic [CPL_USED_BITS-1:0] store_head;

  // slots reserved as headers leave the ingress queue
  assign take = out_valid && cpl_ready;
  assign room = used < 5'(CPLQ_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
    end else if (reserve || cancel || take) begin
      used <= used + 5'(reserve) - 5'(cancel) - 5'(take);
    end
  end

  // storage behind the output register
  assign out_load = !out_valid || cpl_ready;
  assign from_store = stored != 4'd0;
  assign store_read = out_load && from_store;
  assign store_write = push && !(out_load && !from_store);

  // A push never meets a full store unless the head leaves in the same cycle, so the slot at
  // the write pointer can be written on every push, also when the completion goes straight to
  // the output register. Its enable then does not wait for cpl_ready, which arrives late.
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
    end else begin
      if (store_write) begin
        write_ptr <= write_ptr == 4'(STORE_DEPTH - 1) ? 4'd0 : write_ptr + 4'd1;
      end
      if (store_read) begin
        read_ptr <= read_ptr == 4'(STORE_DEPTH - 1) ? 4'd0 : read_ptr + 4'd1;
      end
      if (store_write != store_read) begin
        stored <= store_write ? stored + 4'd1 : stored - 4'd1;
      end
    end
  end

  // read by compare, so that no pointer value reads past the last entry
  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      if (read_ptr == 4'(e)) begin
        store_head = store[e];
      end
    end
  end

  // output register at the north edge
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= from_store || push;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (from_store || push)) begin
      out_data <= from_store ? store_head : push_data;
    end
  end

  assign cpl_valid = out_valid;
  assign cpl_data = {{(CPL_BITS - CPL_USED_BITS){1'b0}}, out_data};

endmodule
