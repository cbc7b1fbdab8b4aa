// ============================================================================
// stayla_dsl.sv : Gaussian depth-splat lift, top level
// ============================================================================

module stayla_dsl #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic [175:0] pix_tdata,
  input  logic         pix_tlast,

  output logic         bev_tvalid,
  input  logic         bev_tready,
  output logic [127:0] bev_tdata,
  output logic [8:0]   bev_tuser,
  output logic         bev_tlast,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets and bank phase
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic reg_rst_n;
  logic phase;

  dsl_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_n    (core_rst_n)
  );

  dsl_reset_sync u_reg_reset (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_n),
    .rst_n    (reg_rst_n)
  );

  // Phase 0 is a write (pixel-accept) cycle, phase 1 a read cycle
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // --------------------------------------------------------------------------
  // Register port and configuration
  // --------------------------------------------------------------------------

  logic        req_int;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  logic        ray_req;
  logic        ray_write;
  logic [9:0]  ray_column;
  logic [31:0] ray_wdata;
  logic        ray_done;
  logic [31:0] ray_rdata;

  logic [3:0]  cell_pitch;
  logic [15:0] tile_x;
  logic [15:0] tile_y;
  logic [63:0] cam_x;
  logic [63:0] cam_y;

  logic        banks_ready;
  logic        readout_busy;
  logic [7:0]  bank_clamped;

  dsl_reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_int    (req_int),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  dsl_csr u_csr (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .req_int      (req_int),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .core_done    (core_done),
    .core_rdata   (core_rdata),
    .banks_ready  (banks_ready),
    .readout_busy (readout_busy),
    .bank_clamped (bank_clamped),
    .ray_req      (ray_req),
    .ray_write    (ray_write),
    .ray_column   (ray_column),
    .ray_wdata    (ray_wdata),
    .ray_done     (ray_done),
    .ray_rdata    (ray_rdata),
    .cell_pitch   (cell_pitch),
    .tile_x       (tile_x),
    .tile_y       (tile_y),
    .cam_x        (cam_x),
    .cam_y        (cam_y)
  );

  // --------------------------------------------------------------------------
  // Ingress, ray table and scheduler
  // --------------------------------------------------------------------------

  logic        ingress_read;
  logic [9:0]  ingress_column;
  logic [31:0] ingress_direction;

  logic              pixel_accepted;
  logic              pixel_accepted_last;
  logic              desc_valid;
  logic [15:0]       desc_slot_valid;
  logic [15:0][2:0]  desc_slot_bank;
  logic [15:0][5:0]  desc_slot_addr;
  logic [6:0]        desc_first_bin;
  logic [15:0]       desc_mean;
  logic [15:0]       desc_inv_sigma;
  logic [127:0]      desc_features;
  logic              desc_last;

  dsl_ray_table u_ray_table (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .phase             (phase),
    .ingress_read      (ingress_read),
    .ingress_column    (ingress_column),
    .ingress_direction (ingress_direction),
    .table_request     (ray_req),
    .table_write       (ray_write),
    .table_column      (ray_column),
    .table_write_data  (ray_wdata),
    .table_read_data   (ray_rdata),
    .table_done        (ray_done)
  );

  dsl_ingress u_ingress (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .pix_tvalid          (pix_tvalid),
    .pix_tready          (pix_tready),
    .pix_tdata           (pix_tdata[171:0]),
    .pix_tlast           (pix_tlast),
    .cell_pitch          (cell_pitch),
    .tile_origin_x       (tile_x),
    .tile_origin_y       (tile_y),
    .camera_origin_x     (cam_x),
    .camera_origin_y     (cam_y),
    .ray_read            (ingress_read),
    .ray_column          (ingress_column),
    .ray_direction       (ingress_direction),
    .pixel_accepted      (pixel_accepted),
    .pixel_accepted_last (pixel_accepted_last),
    .desc_valid          (desc_valid),
    .desc_slot_valid     (desc_slot_valid),
    .desc_slot_bank      (desc_slot_bank),
    .desc_slot_addr      (desc_slot_addr),
    .desc_first_bin      (desc_first_bin),
    .desc_mean           (desc_mean),
    .desc_inv_sigma      (desc_inv_sigma),
    .desc_features       (desc_features),
    .desc_last           (desc_last)
  );

  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0][2:0]  issue_bank;
  logic [LANES-1:0][5:0]  issue_addr;
  logic [LANES-1:0][6:0]  issue_bin;
  logic                   issue_group;
  logic                   issue_mark;
  logic [15:0]            issue_mean;
  logic [15:0]            issue_inv;
  logic [127:0]           issue_features;

  dsl_bin_sched #(
    .LANES (LANES)
  ) u_bin_sched (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .phase               (phase),
    .readout_busy        (readout_busy),
    .banks_ready         (banks_ready),
    .pixel_accepted      (pixel_accepted),
    .pixel_accepted_last (pixel_accepted_last),
    .pix_tready          (pix_tready),
    .desc_valid          (desc_valid),
    .desc_slot_valid     (desc_slot_valid),
    .desc_slot_bank      (desc_slot_bank),
    .desc_slot_addr      (desc_slot_addr),
    .desc_first_bin      (desc_first_bin),
    .desc_mean           (desc_mean),
    .desc_inv_sigma      (desc_inv_sigma),
    .desc_features       (desc_features),
    .desc_last           (desc_last),
    .issue_valid         (issue_valid),
    .issue_bank          (issue_bank),
    .issue_addr          (issue_addr),
    .issue_bin           (issue_bin),
    .issue_group         (issue_group),
    .issue_mark          (issue_mark),
    .issue_mean          (issue_mean),
    .issue_inv           (issue_inv),
    .issue_features      (issue_features)
  );

  // --------------------------------------------------------------------------
  // Weight pipelines
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       lane_valid;
  logic [LANES*3-1:0]     lane_bank;
  logic [LANES*6-1:0]     lane_addr;
  logic [LANES*9-1:0]     lane_weight;
  logic                   lane_group;
  logic                   lane_mark;
  logic [127:0]           lane_features;

  dsl_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_bank     (issue_bank),
    .issue_addr     (issue_addr),
    .issue_bin      (issue_bin),
    .issue_group    (issue_group),
    .issue_mark     (issue_mark),
    .issue_mean     (issue_mean),
    .issue_inv      (issue_inv),
    .issue_features (issue_features),
    .lane_valid     (lane_valid),
    .lane_bank      (lane_bank),
    .lane_addr      (lane_addr),
    .lane_weight    (lane_weight),
    .lane_group     (lane_group),
    .lane_mark      (lane_mark),
    .lane_features  (lane_features)
  );

  // --------------------------------------------------------------------------
  // Crossbar, banks and readout
  // --------------------------------------------------------------------------

  logic [7:0]       cell_read;
  logic [7:0]       cell_clear;
  logic [5:0]       cell_address;
  logic             west_valid;
  logic [375:0]     west_word;
  logic             east_valid;
  logic [375:0]     east_word;
  logic             tile_mark;

  dsl_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .phase         (phase),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_bank     (lane_bank),
    .lane_addr     (lane_addr),
    .lane_weight   (lane_weight),
    .lane_group    (lane_group),
    .lane_mark     (lane_mark),
    .lane_features (lane_features),
    .cell_read     (cell_read),
    .cell_clear    (cell_clear),
    .cell_address  (cell_address),
    .west_valid    (west_valid),
    .west_word     (west_word),
    .east_valid    (east_valid),
    .east_word     (east_word),
    .tile_mark     (tile_mark),
    .bank_clamped  (bank_clamped)
  );

  dsl_readout u_readout (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .phase        (phase),
    .scan_en      (scan_en),
    .tile_mark    (tile_mark),
    .west_valid   (west_valid),
    .west_word    (west_word),
    .east_valid   (east_valid),
    .east_word    (east_word),
    .cell_read    (cell_read),
    .cell_clear   (cell_clear),
    .cell_address (cell_address),
    .bev_tvalid   (bev_tvalid),
    .bev_tready   (bev_tready),
    .bev_tdata    (bev_tdata),
    .bev_tuser    (bev_tuser),
    .bev_tlast    (bev_tlast),
    .readout_busy (readout_busy),
    .banks_ready  (banks_ready)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
