// ============================================================================
// tb_front.sv : ingress, ray table and bin scheduler against expected slots
// ============================================================================

module tb_front;

  parameter int LANES = 4;

  localparam int MAX_PIXELS  = 1024;
  localparam int MAX_CONFIGS = 64;
  localparam int TIMEOUT     = 400000;

  // Pixel control flags, as written by front_golden.py
  localparam int CHANGE_AT_PREVIOUS  = 1;
  localparam int CHANGE_AT_HANDSHAKE = 2;
  localparam int DRAIN_FIRST         = 4;
  localparam int TIMED               = 8;

  // ---------------------------------------------------------------------------
  // Clock, reset, phase
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic phase;

  always #5 clk = !clk;

  always_ff @(posedge clk) begin
    phase <= rst_n ? !phase : 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic              pix_tvalid = 1'b0;
  logic              pix_tready;
  logic [175:0]      pix_tdata = '0;
  logic              pix_tlast = 1'b0;

  logic [3:0]        cell_pitch;
  logic [15:0]       tile_origin_x;
  logic [15:0]       tile_origin_y;
  logic [3:0][15:0]  camera_origin_x;
  logic [3:0][15:0]  camera_origin_y;
  logic              readout_busy = 1'b0;
  logic              banks_ready = 1'b0;

  logic              table_request = 1'b0;
  logic              table_write = 1'b0;
  logic [9:0]        table_column = '0;
  logic [31:0]       table_write_data = '0;
  logic [31:0]       table_read_data;
  logic              table_done;

  logic              ray_read;
  logic [9:0]        ray_column;
  logic [31:0]       ray_direction;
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

  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0][2:0] issue_bank;
  logic [LANES-1:0][5:0] issue_addr;
  logic [LANES-1:0][6:0] issue_bin;
  logic                  issue_group;
  logic                  issue_mark;
  logic [15:0]           issue_mean;
  logic [15:0]           issue_inv;
  logic [127:0]          issue_features;

  dsl_ingress ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pix_tvalid          (pix_tvalid),
    .pix_tready          (pix_tready),
    .pix_tdata           (pix_tdata[171:0]),
    .pix_tlast           (pix_tlast),
    .cell_pitch          (cell_pitch),
    .tile_origin_x       (tile_origin_x),
    .tile_origin_y       (tile_origin_y),
    .camera_origin_x     (camera_origin_x),
    .camera_origin_y     (camera_origin_y),
    .ray_read            (ray_read),
    .ray_column          (ray_column),
    .ray_direction       (ray_direction),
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

  dsl_ray_table ray_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .ingress_read      (ray_read),
    .ingress_column    (ray_column),
    .ingress_direction (ray_direction),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_column      (table_column),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data),
    .table_done        (table_done)
  );

  dsl_bin_sched #(.LANES(LANES)) scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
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

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  logic [31:0]  ray_image     [1024];
  logic [175:0] config_words  [MAX_CONFIGS];
  logic [255:0] pixel_words   [MAX_PIXELS];
  logic [287:0] expected_words[MAX_PIXELS];
  int           pixel_count;
  int           config_count;

  function automatic int pixel_config(int index);
    return int'(pixel_words[index][187:180]);
  endfunction

  function automatic int pixel_gap(int index);
    return int'(pixel_words[index][195:188]);
  endfunction

  function automatic int pixel_change(int index);
    return int'(pixel_words[index][199:196]);
  endfunction

  function automatic int pixel_flags(int index);
    return int'(pixel_words[index][207:200]);
  endfunction

  function automatic logic pixel_last(int index);
    return pixel_words[index][176];
  endfunction

  function automatic logic [16:0] expected_slot(int index, int slot);
    return expected_words[index][17*slot +: 17];
  endfunction

  function automatic logic [15:0] expected_inv(int index);
    return expected_words[index][287:272];
  endfunction

  // Configuration registers, loaded at the edge after config_arm is raised
  logic config_arm = 1'b0;
  int   config_index = 0;

  always @(posedge clk) begin
    if (config_arm) begin
      cell_pitch    <= config_words[config_index][3:0];
      tile_origin_x <= config_words[config_index][31:16];
      tile_origin_y <= config_words[config_index][47:32];
      for (int camera = 0; camera < 4; camera++) begin
        camera_origin_x[camera] <= config_words[config_index][48 + 16*camera +: 16];
        camera_origin_y[camera] <= config_words[config_index][112 + 16*camera +: 16];
      end
      config_arm <= 1'b0;
    end
  end

  task automatic arm_config(int index);
    config_index = index;
    config_arm   = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;
  int edge_count = 0;
  int handshake_count = 0;
  int handshake_edge [MAX_PIXELS];
  int first_issue_edge [MAX_PIXELS];
  int last_issue_edge [MAX_PIXELS];
  int groups_sent = 0;
  int slots_sent = 0;
  int stalled_groups = 0;
  logic checking = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  // Reference scheduler
  int                 model_head = 0;
  int                 model_next_slot = 0;
  logic [7:0]         model_window = '0;
  logic               expect_group = 1'b0;
  logic               expect_mark = 1'b0;
  logic [LANES-1:0]   expect_valid = '0;
  logic [LANES-1:0][16:0] expect_slot;
  int                 expect_pixel = 0;

  // Flow control tracking
  logic  tile_closed = 1'b0;
  logic  previous_banks_ready = 1'b0;
  logic  previous_readout_busy = 1'b0;
  int    readout_start = -1;
  int    readout_end = -1;
  int    readouts = 0;

  // ---------------------------------------------------------------------------
  // Monitor: samples the values before each rising edge
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && checking) begin
      edge_count++;

      // Issue register loaded at the previous edge
      checks++;
      if (issue_group !== expect_group || issue_valid !== expect_valid || issue_mark !== expect_mark) begin
        fail($sformatf("group %b valid %b mark %b, expected %b %b %b (pixel %0d slot %0d)", issue_group, issue_valid,
                       issue_mark, expect_group, expect_valid, expect_mark, model_head, model_next_slot));
      end
      if (expect_group) begin
        groups_sent++;
        if (issue_mean !== pixel_words[expect_pixel][143:128] || issue_inv !== expected_inv(expect_pixel) ||
            issue_features !== pixel_words[expect_pixel][127:0]) begin
          fail($sformatf("pixel %0d operands mean %h inv %h", expect_pixel, issue_mean, issue_inv));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (expect_valid[lane]) begin
            slots_sent++;
            if ({issue_bank[lane], issue_addr[lane], issue_bin[lane]} !== expect_slot[lane][15:0]) begin
              fail($sformatf("pixel %0d lane %0d bank %0d addr %0d bin %0d, expected %0d %0d %0d", expect_pixel, lane,
                             issue_bank[lane], issue_addr[lane], issue_bin[lane], expect_slot[lane][15:13],
                             expect_slot[lane][12:7], expect_slot[lane][6:0]));
            end
          end
        end
      end
      if (issue_mark) begin
        readouts++;
        readout_start = edge_count + 3 + $urandom_range(0, 20);
        readout_end   = readout_start + 4 + $urandom_range(0, 40);
      end

      // Ready rules
      if (pix_tready) begin
        if (phase !== 1'b0) fail("ready offered in an odd cycle");
        if (!previous_banks_ready) fail("ready offered before the banks were ready");
        if (previous_readout_busy) fail("ready offered during readout");
        if (tile_closed) fail("ready offered after TLAST before readout");
      end
      if (readout_busy) begin
        tile_closed = 1'b0;
      end
      previous_banks_ready  = banks_ready;
      previous_readout_busy = readout_busy;

      // Handshake
      if (pix_tvalid && pix_tready) begin
        handshake_edge[handshake_count] = edge_count;
        if (handshake_count > 0) begin
          int spacing;
          spacing = edge_count - handshake_edge[handshake_count - 1];
          if (spacing < 4) fail($sformatf("handshakes %0d edges apart", spacing));
          if (LANES == 4 && (pixel_flags(handshake_count) & TIMED) != 0 && (pixel_flags(handshake_count) & DRAIN_FIRST) == 0
              && spacing != 4) begin
            fail($sformatf("contention-free pixel %0d accepted %0d edges after the previous one", handshake_count, spacing));
          end
        end
        if (pix_tlast) begin
          tile_closed = 1'b1;
        end
        handshake_count++;
      end

      // Readout stand-in
      if (edge_count == readout_start) readout_busy <= 1'b1;
      if (edge_count == readout_end) readout_busy <= 1'b0;

      // Expected issue register for this edge
      expect_group = 1'b0;
      expect_mark  = 1'b0;
      expect_valid = '0;
      if (phase) begin
        model_window = '0;
      end
      if (model_head < handshake_count && edge_count >= handshake_edge[model_head] + 5) begin
        int         count;
        logic [7:0] group_banks;
        count = 0;
        group_banks = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          logic [16:0] slot;
          if (model_next_slot + lane > 15) break;
          slot = expected_slot(model_head, model_next_slot + lane);
          if (slot[16] && (model_window[slot[15:13]] || group_banks[slot[15:13]])) break;
          if (slot[16]) group_banks[slot[15:13]] = 1'b1;
          expect_valid[lane] = slot[16];
          expect_slot[lane]  = slot;
          count++;
        end
        model_window = model_window | group_banks;
        if (count > 0) begin
          expect_group = 1'b1;
          expect_pixel = model_head;
          if (model_next_slot == 0) first_issue_edge[model_head] = edge_count;
          model_next_slot += count;
          if (model_next_slot == 16) begin
            expect_mark = pixel_last(model_head);
            last_issue_edge[model_head] = edge_count;
            if (LANES == 4 && (pixel_flags(model_head) & TIMED) != 0) begin
              if (first_issue_edge[model_head] != handshake_edge[model_head] + 5 ||
                  edge_count != handshake_edge[model_head] + 8) begin
                fail($sformatf("contention-free pixel %0d sent at E%0d..E%0d", model_head,
                               first_issue_edge[model_head] - handshake_edge[model_head],
                               edge_count - handshake_edge[model_head]));
              end
            end
            model_head++;
            model_next_slot = 0;
          end
        end else begin
          stalled_groups++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register access to the ray table
  // ---------------------------------------------------------------------------
  // Requests and handshakes are sampled at the falling edge. The request is
  // still high through the done cycle and half the next one, which checks that
  // a request held past done is not performed twice.
  task automatic table_access(input logic write, input int column, input logic [31:0] data, output logic [31:0] read);
    @(negedge clk);
    table_request    = 1'b1;
    table_write      = write;
    table_column     = 10'(column);
    table_write_data = data;
    do begin
      @(negedge clk);
    end while (!table_done);
    read = table_read_data;
    @(negedge clk);
    if (table_done) fail("done pulse longer than one cycle");
    table_request = 1'b0;
  endtask

  logic traffic_stop = 1'b0;
  int   register_reads = 0;
  int   register_writes = 0;

  task automatic register_traffic();
    logic [31:0] read;
    while (!traffic_stop) begin
      int column;
      repeat ($urandom_range(0, 12)) @(negedge clk);
      if ($urandom_range(0, 3) == 0) begin
        column = 1000 + $urandom_range(0, 23);
        ray_image[column] = $urandom;
        table_access(1'b1, column, ray_image[column], read);
        register_writes++;
      end else begin
        column = $urandom_range(0, 1023);
        table_access(1'b0, column, '0, read);
        register_reads++;
        checks++;
        if (read !== ray_image[column]) begin
          fail($sformatf("ray table column %0d read %h, expected %h", column, read, ray_image[column]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pixel driver
  // ---------------------------------------------------------------------------
  task automatic drive_pixels();
    for (int index = 0; index < pixel_count; index++) begin
      if ((pixel_flags(index) & DRAIN_FIRST) != 0) begin
        while (model_head < index || readout_busy || tile_closed || readout_end >= edge_count) begin
          @(negedge clk);
        end
      end
      repeat (pixel_gap(index)) @(negedge clk);
      @(negedge clk);
      pix_tvalid = 1'b1;
      pix_tdata  = pixel_words[index][175:0];
      pix_tlast  = pixel_last(index);
      while (!pix_tready) begin
        @(negedge clk);
      end
      if (pixel_change(index) == CHANGE_AT_HANDSHAKE) begin
        arm_config(pixel_config(index));
      end
      if (index + 1 < pixel_count && pixel_change(index + 1) == CHANGE_AT_PREVIOUS) begin
        @(negedge clk);
        arm_config(pixel_config(index + 1));
      end
      @(negedge clk);
      pix_tvalid = 1'b0;
      pix_tdata  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    string case_folder;
    int    counts_file;
    logic [31:0] read;

    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "FAIL tb_front: +case=FOLDER not given");
    end
    counts_file = $fopen({case_folder, "/counts.txt"}, "r");
    if (counts_file == 0 || $fscanf(counts_file, "%d %d", pixel_count, config_count) != 2) begin
      $fatal(1, "FAIL tb_front: no counts.txt in %s", case_folder);
    end
    $readmemh({case_folder, "/ray_table.hex"}, ray_image);
    $readmemh({case_folder, "/configs.hex"}, config_words, 0, config_count - 1);
    $readmemh({case_folder, "/pixels.hex"}, pixel_words, 0, pixel_count - 1);
    $readmemh({case_folder, "/expected.hex"}, expected_words, 0, pixel_count - 1);

    arm_config(pixel_config(0));
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // Table load and read-back while the banks are not ready
    for (int column = 0; column < 1024; column++) begin
      table_access(1'b1, column, ray_image[column], read);
    end
    for (int column = 0; column < 1024; column += 7) begin
      table_access(1'b0, column, '0, read);
      checks++;
      if (read !== ray_image[column]) fail($sformatf("ray table column %0d read %h after load", column, read));
    end
    @(negedge clk);
    pix_tvalid = 1'b1;
    pix_tdata  = pixel_words[0][175:0];
    repeat (10) @(negedge clk);
    if (handshake_count != 0) fail("pixel accepted before the banks were ready");
    pix_tvalid = 1'b0;
    banks_ready = 1'b1;

    // Traffic
    fork
      register_traffic();
    join_none
    drive_pixels();
    while (model_head < pixel_count || readout_busy || readout_end >= edge_count) begin
      @(negedge clk);
      if (edge_count > TIMEOUT) begin
        $fatal(1, "FAIL tb_front: timeout, %0d of %0d pixels sent", model_head, pixel_count);
      end
    end
    traffic_stop = 1'b1;
    repeat (40) @(negedge clk);

    // Reset in the middle of an offered transfer
    pix_tvalid = 1'b1;
    pix_tdata  = pixel_words[0][175:0];
    pix_tlast  = 1'b0;
    while (!pix_tready) @(negedge clk);
    checking = 1'b0;
    rst_n = 1'b0;
    #1;
    if (pix_tready !== 1'b0) fail("ready not dropped with reset");
    @(negedge clk);
    @(negedge clk);
    if (pix_tready !== 1'b0 || issue_group !== 1'b0 || issue_valid !== '0 || desc_valid !== 1'b0 ||
        pixel_accepted !== 1'b0 || table_done !== 1'b0) begin
      fail("control outputs not cleared by reset");
    end
    pix_tvalid = 1'b0;

    $display("tb_front LANES=%0d: %0d pixels, %0d groups, %0d slots, %0d stalled cycles, %0d readouts, %0d table reads, %0d table writes, %0d checks",
             LANES, handshake_count, groups_sent, slots_sent, stalled_groups, readouts, register_reads, register_writes, checks);
    if (errors == 0 && handshake_count == pixel_count && model_head == pixel_count) begin
      $display("PASS tb_front LANES=%0d", LANES);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_front LANES=%0d: %0d errors", LANES, errors);
    end
  end

endmodule
