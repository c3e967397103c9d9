// -----------------------------------------------------------------------------
// cluster_fourstate_tb.sv : cluster control outputs known after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module cluster_fourstate_tb;

  localparam realtime REF_HALF     = 5.0;
  localparam realtime FABRIC_HALF  = 1.25;
  localparam realtime DRIVE        = 0.1;
  localparam int      RESET_CYCLES = 4;
  localparam int      LINES_MAX    = 4096;
  localparam int      FILL_DELAY   = 8;
  localparam realtime TIME_MAX     = 60000.0;

  // Fabric cycles after the release from which every edge is judged
  parameter int SETTLE = 1;

  // ---------------------------------------------------------------------------
  // Clocks and design under test
  // ---------------------------------------------------------------------------
  logic ref_clk    = 1'b0;
  logic fabric_clk = 1'b0;

  initial forever #(REF_HALF) ref_clk = ~ref_clk;

  initial begin
    #(0.3);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  logic         por_rst_n      = 1'b0;
  logic         fabric_rst_n   = 1'b0;
  logic         core_rst_n     = 1'b0;
  logic         read_in_valid  = 1'b0;
  logic         read_in_ready;
  logic [127:0] read_in_data   = '0;
  logic         seed_out_valid;
  logic         seed_out_ready = 1'b1;
  logic [127:0] seed_out_data;
  logic         core_clk_out;
  logic         mem_req_valid;
  logic         mem_req_ready  = 1'b1;
  logic [47:0]  mem_req_data;
  logic         mem_rsp_valid  = 1'b0;
  logic         mem_rsp_ready;
  logic [135:0] mem_rsp_data   = '0;
  logic         ahb_hsel       = 1'b0;
  logic [31:0]  ahb_haddr      = '0;
  logic [1:0]   ahb_htrans     = 2'b00;
  logic         ahb_hwrite     = 1'b0;
  logic [31:0]  ahb_hwdata     = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [19:0]  scan_out;

  smem_cluster dut (
    .ref_clk        (ref_clk),
    .fabric_clk     (fabric_clk),
    .por_rst_n      (por_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .core_rst_n     (core_rst_n),
    .read_in_valid  (read_in_valid),
    .read_in_ready  (read_in_ready),
    .read_in_data   (read_in_data),
    .seed_out_valid (seed_out_valid),
    .seed_out_ready (seed_out_ready),
    .seed_out_data  (seed_out_data),
    .core_clk_out   (core_clk_out),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_data   (mem_req_data),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_data   (mem_rsp_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'b0011),
    .ahb_hmastlock  (1'b0),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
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

  function automatic void error(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------
  // Fabric-side outputs are judged on every fabric clock edge from SETTLE
  // cycles after the release, the memory port on every forwarded core clock
  // edge, and the forwarded clock itself from the PLL's first lock on.
  localparam int OUTPUTS = 7;

  int  fabric_cycle     = 0;
  int  release_at       = -1;
  int  fabric_judged    = 0;
  int  core_judged      = 0;
  bit  pll_running      = 0;
  int  unknown_at_start;
  bit  reported [OUTPUTS];

  function automatic void judge(int index, string name, logic value, string edge_name);
    if ($isunknown(value) && !reported[index]) begin
      error($sformatf("%s is %b on a %s edge, fabric cycle %0d after the release", name, value, edge_name,
                      fabric_cycle - release_at));
      reported[index] = 1;
    end
  endfunction

  // Before the first clock edge nothing has been reset, so an output that is
  // known there means that the run did not start from X.
  initial begin
    #(FABRIC_HALF / 2.0);
    unknown_at_start = $isunknown(read_in_ready) + $isunknown(seed_out_valid) + $isunknown(mem_req_valid)
                       + $isunknown(mem_rsp_ready) + $isunknown(ahb_hreadyout) + $isunknown(ahb_hresp)
                       + $isunknown(core_clk_out);
    if (unknown_at_start == 0) error("no control output is unknown before reset acts");
  end

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (dut.u_pll.lock === 1'b1) pll_running = 1;
    if (release_at >= 0 && fabric_cycle - release_at >= SETTLE) begin
      fabric_judged++;
      judge(0, "read_in_ready", read_in_ready, "fabric");
      judge(1, "seed_out_valid", seed_out_valid, "fabric");
      judge(2, "mem_req_valid", mem_req_valid, "fabric");
      judge(3, "mem_rsp_ready", mem_rsp_ready, "fabric");
      judge(4, "ahb_hreadyout", ahb_hreadyout, "fabric");
      judge(5, "ahb_hresp", ahb_hresp, "fabric");
      if (pll_running) judge(6, "core_clk_out", core_clk_out, "fabric");
    end
  end

  always @(posedge core_clk_out) begin
    if (release_at >= 0 && fabric_cycle - release_at >= SETTLE) begin
      core_judged++;
      judge(2, "mem_req_valid", mem_req_valid, "core");
      judge(3, "mem_rsp_ready", mem_rsp_ready, "core");
    end
  end

  // ---------------------------------------------------------------------------
  // Memory fabric: in order, one response FILL_DELAY core edges after each request
  // ---------------------------------------------------------------------------
  logic [7:0]  pending_tag  [$];
  logic [39:0] pending_addr [$];
  int          pending_due  [$];
  int          core_edges = 0;
  int          requests   = 0;

  always @(posedge core_clk_out) begin
    core_edges++;
    if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
      void'(pending_tag.pop_front());
      void'(pending_addr.pop_front());
      void'(pending_due.pop_front());
    end
    if (release_at >= 0 && mem_req_valid === 1'b1 && mem_req_ready) begin
      pending_tag.push_back(mem_req_data[47:40]);
      pending_addr.push_back(mem_req_data[39:0]);
      pending_due.push_back(core_edges + FILL_DELAY);
      requests++;
    end
    #(DRIVE);
    mem_rsp_valid = pending_due.size() > 0 && pending_due[0] <= core_edges;
    if (mem_rsp_valid)
      mem_rsp_data = {pending_tag[0],
                      (pending_addr[0][39:4] < 36'(case_config[11])) ? mem_image[pending_addr[0][15:4]] : 128'd0};
  end

  // ---------------------------------------------------------------------------
  // Seeds, compared with the expected records in any order, lane field aside
  // ---------------------------------------------------------------------------
  localparam logic [127:0] LANE_FIELD = 128'h7 << 96;

  bit matched [64];
  int results = 0;

  always @(posedge fabric_clk) begin
    if (release_at >= 0 && seed_out_valid === 1'b1 && seed_out_ready) begin
      int found;
      found = -1;
      for (int i = 0; i < record_count; i++)
        if (!matched[i] && expected[i] === (seed_out_data & ~LANE_FIELD) && found < 0) found = i;
      if (found < 0) error($sformatf("unexpected record %032x", seed_out_data));
      else matched[found] = 1;
      results++;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite: one transfer at a time
  // ---------------------------------------------------------------------------
  task automatic ahb_transfer(logic write, logic [11:0] offset, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge fabric_clk);
    #(DRIVE);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = {20'h40000, offset};
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    #(DRIVE);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) error($sformatf("transfer at %03x answered %b", offset, ahb_hresp));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    #(TIME_MAX + 2000.0);
    error("watchdog expired");
    $display("FOURSTATE FAIL");
    $finish;
  end

  logic [31:0] rdata;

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

    // Power-on reset from the all-X start, released off the clock edges
    repeat (RESET_CYCLES) @(posedge ref_clk);
    #(1.7);
    por_rst_n    = 1'b1;
    fabric_rst_n = 1'b1;
    core_rst_n   = 1'b1;
    release_at   = fabric_cycle;

    // The registers answer ERROR up to the second fabric edge after the release
    repeat (3) @(posedge fabric_clk);

    // Configuration from the case, every lane enabled
    for (int i = 0; i < 7; i++) ahb_transfer(1'b1, 12'h00C + 12'(4 * i), case_config[i], rdata);
    ahb_transfer(1'b1, 12'h004, 32'hFF, rdata);

    // Every beat of the case, held until the cluster takes it
    for (int beat = 0; beat < beat_count; beat++) begin
      @(posedge fabric_clk);
      #(DRIVE);
      read_in_valid = 1'b1;
      read_in_data  = read_beats[beat];
      do @(posedge fabric_clk); while (read_in_ready !== 1'b1);
      #(DRIVE);
      read_in_valid = 1'b0;
    end

    while (results < record_count && $realtime < TIME_MAX) @(posedge fabric_clk);
    ahb_transfer(1'b0, 12'h008, 32'd0, rdata);
    if (rdata[8] !== 1'b1) error($sformatf("STATUS %08x: the PLL is not locked", rdata));
    repeat (50) @(posedge fabric_clk);

    if (!pll_running) error("the PLL never locked, so core_clk_out was not judged");
    if (results != record_count) error($sformatf("%0d of %0d records after %0.0f ns", results, record_count, $realtime));
    $display("unknown at start %0d of %0d, edges judged from %0d fabric cycles after the release: %0d fabric, %0d core; requests %0d, records %0d of %0d",
             unknown_at_start, OUTPUTS, SETTLE, fabric_judged, core_judged, requests, results, record_count);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
