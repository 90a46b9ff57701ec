// a block whose completion valid toggles in a register without reset, so it stays unknown after
// both resets; every other output is held low. The four-state check must report cpl_valid.
module mrx_rx (
  input  logic           clk,
  input  logic           ctl_clk,
  input  logic           rst_n,
  input  logic           ctl_rst_n,

  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  input  logic           rx_valid,
  input  logic [127:0]   rx_hdr,
  input  logic [511:0]   rx_data,
  input  logic [31:0]    rx_sb,
  output logic [15:0]    rx_credit,

  output logic           cpl_valid,
  output logic [127:0]   cpl_data,
  input  logic           cpl_ready,

  output logic           mp0_cmd_valid,
  output logic [95:0]    mp0_cmd,
  input  logic           mp0_cmd_ready,
  input  logic           mp0_pull_valid,
  input  logic [10:0]    mp0_pull_handle,
  output logic           mp0_beat_valid,
  output logic [255:0]   mp0_beat_data,
  output logic [31:0]    mp0_beat_mask,
  input  logic           mp0_ack_valid,
  input  logic           mp0_ack_read,
  input  logic [10:0]    mp0_ack_id,

  output logic           mp1_cmd_valid,
  output logic [95:0]    mp1_cmd,
  input  logic           mp1_cmd_ready,
  input  logic           mp1_pull_valid,
  input  logic [10:0]    mp1_pull_handle,
  output logic           mp1_beat_valid,
  output logic [255:0]   mp1_beat_data,
  output logic [31:0]    mp1_beat_mask,
  input  logic           mp1_ack_valid,
  input  logic           mp1_ack_read,
  input  logic [10:0]    mp1_ack_id,

  output logic           mp2_cmd_valid,
  output logic [95:0]    mp2_cmd,
  input  logic           mp2_cmd_ready,
  input  logic           mp2_pull_valid,
  input  logic [10:0]    mp2_pull_handle,
  output logic           mp2_beat_valid,
  output logic [255:0]   mp2_beat_data,
  output logic [31:0]    mp2_beat_mask,
  input  logic           mp2_ack_valid,
  input  logic           mp2_ack_read,
  input  logic [10:0]    mp2_ack_id,

  output logic           mp3_cmd_valid,
  output logic [95:0]    mp3_cmd,
  input  logic           mp3_cmd_ready,
  input  logic           mp3_pull_valid,
  input  logic [10:0]    mp3_pull_handle,
  output logic           mp3_beat_valid,
  output logic [255:0]   mp3_beat_data,
  output logic [31:0]    mp3_beat_mask,
  input  logic           mp3_ack_valid,
  input  logic           mp3_ack_read,
  input  logic [10:0]    mp3_ack_id,

  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp
);


  always_ff @(posedge clk) begin
    cpl_valid <= !cpl_valid;
  end

  assign scan_out = '0;
  assign rx_credit = '0;
  assign cpl_data = '0;
  assign {mp0_cmd_valid, mp1_cmd_valid, mp2_cmd_valid, mp3_cmd_valid} = '0;
  assign {mp0_cmd, mp1_cmd, mp2_cmd, mp3_cmd} = '0;
  assign {mp0_beat_valid, mp1_beat_valid, mp2_beat_valid, mp3_beat_valid} = '0;
  assign {mp0_beat_data, mp1_beat_data, mp2_beat_data, mp3_beat_data} = '0;
  assign {mp0_beat_mask, mp1_beat_mask, mp2_beat_mask, mp3_beat_mask} = '0;
  assign {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp} = '0;
  assign {s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp} = '0;

endmodule
