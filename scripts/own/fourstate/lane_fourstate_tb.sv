// -----------------------------------------------------------------------------
// lane_fourstate_tb.sv : lane control outputs known after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module lane_fourstate_tb;

  localparam realtime PERIOD       = 1.1765;
  localparam realtime DRIVE        = 0.1;
  localparam int      RESET_CYCLES = 20;
  localparam int      LINES_MAX    = 4096;
  localparam int      FILL_DELAY   = 6;
  localparam int      CYCLES_MAX   = 20000;

  // Clock cycles after the release from which every edge is judged
  parameter int SETTLE = 1;

  // ---------------------------------------------------------------------------
  // Clock and design under test
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;

  initial forever #(PERIOD / 2.0) clk = ~clk;

  logic         rst_n             = 1'b0;
  logic         scan_en           = 1'b0;
  logic         test_mode         = 1'b0;
  logic [1:0]   scan_in           = '0;
  logic [1:0]   scan_out;
  logic         dispatch_valid    = 1'b0;
  logic         dispatch_ready;
  logic [127:0] dispatch_data     = '0;
  logic         dispatch_last     = 1'b0;
  logic         miss_valid;
  logic         miss_ready        = 1'b1;
  logic [39:0]  miss_addr;
  logic [4:0]   miss_slot;
  logic         fill_valid        = 1'b0;
  logic [4:0]   fill_slot         = '0;
  logic [127:0] fill_data         = '0;
  logic         result_valid;
  logic         result_ready      = 1'b1;
  logic [127:0] result_data;
  logic         cfg_enable        = 1'b0;
  logic [39:0]  cfg_sample_base   = '0;
  logic [39:0]  cfg_ref_base      = '0;
  logic [23:0]  cfg_sa_count      = '0;
  logic [8:0]   cfg_min_seed      = '0;
  logic [8:0]   cfg_reseed_len    = '0;
  logic [3:0]   cfg_context_limit = '0;
  logic [31:0]  status_steps;
  logic         status_idle;

  smem_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .dispatch_valid    (dispatch_valid),
    .dispatch_ready    (dispatch_ready),
    .dispatch_data     (dispatch_data),
    .dispatch_last     (dispatch_last),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_addr         (miss_addr),
    .miss_slot         (miss_slot),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_data         (fill_data),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .cfg_enable        (cfg_enable),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit),
    .status_steps      (status_steps),
    .status_idle       (status_idle)
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  string        case_dir = "tests/cases/tiny";
  logic [31:0]  case_config [12];
  logic [127:0] mem_image   [LINES_MAX];
  logic [127:0] read_beats  [64];
  logic [127:0] expected    [64];
  int           beat_count;
  int           record_count;
  int           errors = 0;
  int           length;
  int           read_end = -1;

  function automatic void error(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Unknown control outputs, from SETTLE cycles after the release on
  // ---------------------------------------------------------------------------
  int  cycle        = 0;
  int  release_at   = -1;
  int  edges_judged = 0;
  int  unknown_at_start;
  bit  reported [4];

  // Before the first clock edge nothing has been reset, so an output that is
  // known there means that the run did not start from X.
  initial begin
    #(PERIOD / 4.0);
    unknown_at_start = $isunknown(dispatch_ready) + $isunknown(miss_valid) + $isunknown(result_valid)
                       + $isunknown(status_idle);
    if (unknown_at_start == 0) error("no control output is unknown before reset acts");
  end

  function automatic void judge(int index, string name, logic value);
    if ($isunknown(value) && !reported[index]) begin
      error($sformatf("%s is %b at cycle %0d after the release", name, value, cycle - release_at));
      reported[index] = 1;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (release_at >= 0 && cycle - release_at >= SETTLE) begin
      edges_judged++;
      judge(0, "dispatch_ready", dispatch_ready);
      judge(1, "miss_valid", miss_valid);
      judge(2, "result_valid", result_valid);
      judge(3, "status_idle", status_idle);
    end
  end

  // ---------------------------------------------------------------------------
  // Memory: each miss is answered by one fill beat FILL_DELAY cycles later
  // ---------------------------------------------------------------------------
  logic [4:0]  pending_slot [$];
  logic [39:0] pending_addr [$];
  int          pending_due  [$];
  int          misses = 0;

  always @(posedge clk) begin
    if (rst_n && miss_valid === 1'b1 && miss_ready) begin
      pending_slot.push_back(miss_slot);
      pending_addr.push_back(miss_addr);
      pending_due.push_back(cycle + FILL_DELAY);
      misses++;
    end
    #(DRIVE);
    fill_valid = 1'b0;
    if (pending_due.size() > 0 && pending_due[0] <= cycle) begin
      fill_valid = 1'b1;
      fill_slot  = pending_slot.pop_front();
      fill_data  = (pending_addr[0][39:4] < 36'(case_config[11])) ? mem_image[pending_addr[0][15:4]] : '0;
      void'(pending_addr.pop_front());
      void'(pending_due.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // Results, compared with the expected records in any order
  // ---------------------------------------------------------------------------
  bit matched [64];
  int results = 0;

  always @(posedge clk) begin
    if (rst_n && result_valid === 1'b1 && result_ready) begin
      int found;
      found = -1;
      for (int i = 0; i < record_count; i++)
        if (!matched[i] && expected[i] === result_data && found < 0) found = i;
      if (found < 0) error($sformatf("unexpected record %032x", result_data));
      else matched[found] = 1;
      results++;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    #(PERIOD * (CYCLES_MAX + 1000));
    error("watchdog expired");
    $display("FOURSTATE FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("case=%s", case_dir));
    for (int i = 0; i < 12; i++) case_config[i] = 'x;
    for (int i = 0; i < LINES_MAX; i++) mem_image[i] = '0;
    $readmemh({case_dir, "/config.hex"}, case_config);
    $readmemh({case_dir, "/mem.hex"}, mem_image);
    $readmemh({case_dir, "/reads.hex"}, read_beats);
    $readmemh({case_dir, "/expected.hex"}, expected);
    beat_count   = case_config[8];
    record_count = case_config[9];
    if ($isunknown(case_config[11]) || beat_count > 64 || record_count > 64 || case_config[11] > LINES_MAX) begin
      $display("ERROR: case %s cannot be read or does not fit", case_dir);
      $display("FOURSTATE FAIL");
      $finish;
    end

    // Reset from the all-X start, then release on a falling edge
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n             = 1'b1;
    release_at        = cycle;
    cfg_sample_base   = {case_config[1][7:0], case_config[0]};
    cfg_ref_base      = {case_config[3][7:0], case_config[2]};
    cfg_sa_count      = case_config[4][23:0];
    cfg_min_seed      = case_config[5][8:0];
    cfg_reseed_len    = case_config[5][24:16];
    cfg_context_limit = case_config[6][3:0];
    repeat (4) @(posedge clk);
    #(DRIVE);
    cfg_enable = 1'b1;

    // Every beat of the case, held until the lane takes it
    for (int beat = 0; beat < beat_count; beat++) begin
      if (beat == read_end + 1) begin
        length   = int'(read_beats[beat][24:16]);
        read_end = beat + (((length > 256) ? 256 : length) + 63) / 64;
      end
      dispatch_valid = 1'b1;
      dispatch_data  = read_beats[beat];
      dispatch_last  = beat == read_end;
      do @(posedge clk); while (dispatch_ready !== 1'b1);
      #(DRIVE);
    end
    dispatch_valid = 1'b0;
    dispatch_last  = 1'b0;

    while (results < record_count && cycle < CYCLES_MAX) @(posedge clk);
    repeat (50) @(posedge clk);

    if (results != record_count) error($sformatf("%0d of %0d records after %0d cycles", results, record_count, cycle));
    $display("unknown at start %0d of 4, edges judged %0d from %0d cycles after the release, misses %0d, records %0d of %0d",
             unknown_at_start, edges_judged, SETTLE, misses, results, record_count);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
