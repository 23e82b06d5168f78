module rebun_tlp #(
  parameter int DESCRIPTOR_ENTRIES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [1:0]   s_axis_tuser,

  output logic [255:0] operand_data,
  output logic         operand_valid,
  input  logic         operand_ready,
  output logic         operand_last,
  output logic         operand_frame_end,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         scan_enable,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // resets
  logic core_reset;
  logic reg_reset;

  reset_sync u_core_reset (
    .clock   (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  reset_sync u_reg_reset (
    .clock   (clk_reg),
    .reset_n (rst_reg_n),
    .reset   (reg_reset)
  );

  // register port and register file
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  register_port u_register_port (
    .clk_reg      (clk_reg),
    .reg_reset    (reg_reset),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .scan_enable  (scan_enable),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  logic         enable;
  logic         idle;
  logic [11:0]  width;
  logic [11:0]  height;
  logic [2:0]   channels_log2;
  logic [1:0]   order;
  logic [2:0]   patch_log2;
  logic         e4m3;
  logic [2:0]   program_start;
  logic [2:0]   program_last;
  logic [7:0]   group_beats;
  logic [8:0]   group_step;
  logic [383:0] scale_table;

  logic [2:0]   switch_entry;
  logic [143:0] switch_settings;
  logic [2:0]   layout_entry;
  logic [31:0]  layout_masks;
  logic [35:0]  layout_offsets;
  logic [8:0]   layout_step;

  logic event_accepted;
  logic event_dropped;
  logic event_frame_done;
  logic event_row_error;
  logic event_frame_short;
  logic event_block_closed;
  logic event_stall;

  register_file #(
    .DESCRIPTOR_ENTRIES (DESCRIPTOR_ENTRIES)
  ) u_register_file (
    .clock              (clk_core),
    .reset              (core_reset),
    .scan_enable        (scan_enable),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .idle               (idle),
    .enable             (enable),
    .width              (width),
    .height             (height),
    .channels_log2      (channels_log2),
    .order              (order),
    .patch_log2         (patch_log2),
    .e4m3               (e4m3),
    .program_start      (program_start),
    .program_last       (program_last),
    .group_beats        (group_beats),
    .group_step         (group_step),
    .scale_table        (scale_table),
    .switch_entry       (switch_entry),
    .switch_settings    (switch_settings),
    .layout_entry       (layout_entry),
    .layout_masks       (layout_masks),
    .layout_offsets     (layout_offsets),
    .layout_step        (layout_step),
    .event_accepted     (event_accepted),
    .event_dropped      (event_dropped),
    .event_frame_done   (event_frame_done),
    .event_row_error    (event_row_error),
    .event_frame_short  (event_frame_short),
    .event_block_closed (event_block_closed),
    .event_stall        (event_stall)
  );

  // stream side: skid, order front, quantizer lanes, permutation
  logic         stall;
  logic         front_busy;
  logic         skid_tready;

  logic         packed_valid;
  logic [255:0] packed_data;
  logic [31:0]  packed_masks;
  logic [35:0]  packed_offsets;
  logic [8:0]   packed_step;
  logic         packed_block_first;
  logic         packed_block_last;
  logic         packed_frame_end;

  stream_front u_stream_front (
    .clock              (clk_core),
    .reset              (core_reset),
    .scan_enable        (scan_enable),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (skid_tready),
    .s_axis_tuser       (s_axis_tuser),
    .enable             (enable),
    .width              (width),
    .height             (height),
    .channels_log2      (channels_log2),
    .order              (order),
    .patch_log2         (patch_log2),
    .e4m3               (e4m3),
    .program_start      (program_start),
    .program_last       (program_last),
    .scale_table        (scale_table),
    .switch_entry       (switch_entry),
    .switch_settings    (switch_settings),
    .layout_entry       (layout_entry),
    .layout_masks       (layout_masks),
    .layout_offsets     (layout_offsets),
    .layout_step        (layout_step),
    .stall              (stall),
    .busy               (front_busy),
    .packed_valid       (packed_valid),
    .packed_data        (packed_data),
    .packed_masks       (packed_masks),
    .packed_offsets     (packed_offsets),
    .packed_step        (packed_step),
    .packed_block_first (packed_block_first),
    .packed_block_last  (packed_block_last),
    .packed_frame_end   (packed_frame_end),
    .event_accepted     (event_accepted),
    .event_dropped      (event_dropped),
    .event_frame_done   (event_frame_done),
    .event_row_error    (event_row_error),
    .event_frame_short  (event_frame_short)
  );

  // storage side: placement, crossbar, banks, reader, operand buffer
  logic         store_busy;
  logic         buffer_valid;

  tile_store u_tile_store (
    .clock              (clk_core),
    .reset              (core_reset),
    .scan_enable        (scan_enable),
    .group_beats        (group_beats),
    .group_step         (group_step),
    .packed_valid       (packed_valid),
    .packed_data        (packed_data),
    .packed_masks       (packed_masks),
    .packed_offsets     (packed_offsets),
    .packed_step        (packed_step),
    .packed_block_first (packed_block_first),
    .packed_block_last  (packed_block_last),
    .packed_frame_end   (packed_frame_end),
    .stall              (stall),
    .busy               (store_busy),
    .event_block_closed (event_block_closed),
    .event_stall        (event_stall),
    .operand_data       (operand_data),
    .operand_valid      (buffer_valid),
    .operand_ready      (operand_ready),
    .operand_last       (operand_last),
    .operand_frame_end  (operand_frame_end)
  );

  // idle flag
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      idle <= 1'b1;
    end else begin
      idle <= !enable && !front_busy && !store_busy;
    end
  end

  // port gating in reset
  assign s_axis_tready = skid_tready && !core_reset;
  assign operand_valid = buffer_valid && !core_reset;

  assign scan_out = '0;

endmodule
