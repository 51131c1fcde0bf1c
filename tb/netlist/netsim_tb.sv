// Gate-level bench of levin_l1d: four-state reset check and SVF replay
`timescale 1ns/1ps

module netsim_tb;

  localparam real CLK_PERIOD      = 7.5;
  localparam real CLK_CTL_PERIOD  = 15.0;
  localparam real TCK_PERIOD      = 50.0;
  localparam real CLK_SCAN_PERIOD = 40.0;

  // Resets are asserted on a clk falling edge and held for the minimum
  // lengths of the specification (8 clk, 4 clk_ctl, 1 tck cycles)
  localparam real RESET_START     = 3.5 * CLK_PERIOD;
  localparam real RST_LENGTH      = 8 * CLK_PERIOD;
  localparam real RST_CTL_LENGTH  = 4 * CLK_CTL_PERIOD;
  localparam real TRST_LENGTH     = 1 * TCK_PERIOD;
  localparam real TMS_RESET_LENGTH = 5 * TCK_PERIOD;

  localparam int CHECK_CYCLES = 400;
  localparam int AFTER_BIST_CYCLES = 100;
  localparam int REPORT_LIMIT = 20;

  // clocks
  // clk and clk_ctl rise together at time 0. tck starts 3 ns later because
  // it is asynchronous to them.
  logic clk;
  logic clk_ctl;
  logic clk_scan;
  logic tck_free = 1'b0;
  logic tck;

  initial forever begin
    clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
    #(CLK_PERIOD / 2);
  end

  initial forever begin
    clk_ctl = 1'b1;
    #(CLK_CTL_PERIOD / 2) clk_ctl = 1'b0;
    #(CLK_CTL_PERIOD / 2);
  end

  initial forever begin
    clk_scan = 1'b1;
    #(CLK_SCAN_PERIOD / 2) clk_scan = 1'b0;
    #(CLK_SCAN_PERIOD / 2);
  end

  initial begin
    #3.0;
    forever #(TCK_PERIOD / 2) tck_free = ~tck_free;
  end

  // The four-state check runs tck freely, the SVF player clocks it itself
  logic svf_mode;
  logic tck_player = 1'b0;

  assign tck = svf_mode ? tck_player : tck_free;

  // Every input starts unknown
  logic        rst_n;
  logic        rst_ctl_n;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;

  logic        lsu_req_valid;
  logic        lsu_req_write;
  logic [3:0]  lsu_req_id;
  logic [23:0] lsu_req_object;
  logic [31:0] lsu_req_offset;
  logic [63:0] lsu_req_wdata;
  logic [7:0]  lsu_req_be;

  logic        m_axi_awready;
  logic        m_axi_wready;
  logic [3:0]  m_axi_bid;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_arready;
  logic [3:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;

  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_rready;

  // outputs
  wire         lsu_req_ready;
  wire         lsu_rsp_valid;
  wire [3:0]   lsu_rsp_id;
  wire [63:0]  lsu_rsp_data;
  wire [1:0]   lsu_rsp_fault;
  wire [3:0]   m_axi_awid;
  wire [31:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire         m_axi_awvalid;
  wire [63:0]  m_axi_wdata;
  wire [7:0]   m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire [3:0]   m_axi_arid;
  wire [31:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire         tdo;
  wire [11:0]  scan_out;

  levin_l1d dut (.*);

  // control outputs
  localparam int CONTROL_COUNT = 13;

  wire [0:CONTROL_COUNT-1] control = {
    lsu_req_ready, lsu_rsp_valid,
    m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
    tdo
  };

  string control_name [CONTROL_COUNT] = '{
    "lsu_req_ready", "lsu_rsp_valid",
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
    "tdo"
  };

  // Idle environment: nothing valid, memory always ready. Payloads stay
  // unknown, so a control output that depends on data without its valid
  // shows up as X.
  task automatic drive_idle();
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    lsu_req_valid  = 1'b0;
    m_axi_awready  = 1'b1;
    m_axi_wready   = 1'b1;
    m_axi_bvalid   = 1'b0;
    m_axi_arready  = 1'b1;
    m_axi_rvalid   = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
  endtask

  // Resets asserted together, each released after its own minimum length.
  // The TAP is reset by trst_n, or with trst_n high by TMS held high for
  // 5 tck cycles, which may replace trst_n after power-up. A TMS reset
  // starts from an unknown TAP state, so rst_n and rst_ctl_n are then
  // asserted 25 clk cycles later and released once the TAP has reached
  // Test-Logic-Reset.
  real rst_release;

  task automatic apply_resets(input bit with_tap, input bit tap_by_tms);
    real core_delay;

    core_delay = (with_tap && tap_by_tms) ? 25 * CLK_PERIOD : 0.0;
    #(RESET_START);
    drive_idle();
    if (with_tap) begin
      trst_n = tap_by_tms;
      tms = 1'b1;
      tdi = 1'b0;
    end
    fork
      begin
        #(core_delay) rst_n = 1'b0;
        #(RST_LENGTH) rst_n = 1'b1;
        rst_release = $realtime;
      end
      begin
        #(core_delay) rst_ctl_n = 1'b0;
        #(RST_CTL_LENGTH) rst_ctl_n = 1'b1;
      end
      begin
        if (with_tap && tap_by_tms) begin
          #(TMS_RESET_LENGTH) tms = 1'b0;
        end else if (with_tap) begin
          #(TRST_LENGTH) trst_n = 1'b1;
        end
      end
    join
  endtask

  // four-state check
  int samples;
  int unknowns;
  int ready_cycle;
  int unknown_at_start;

  // Each bit is copied out before the test because Icarus gives $isunknown
  // of a variable bit select of this vector as 1 for every bit
  task automatic check_control(input string phase);
    logic value;

    for (int i = 0; i < CONTROL_COUNT; i++) begin
      value = control[i];
      if ($isunknown(value)) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
          $display("netsim: unknown %s = %b at %0.2f ns (%s)", control_name[i], value, $realtime, phase);
        end
      end
    end
    samples++;
  endtask

  task automatic run_xcheck();
    string tap_reset;
    bit    tap_by_tms;
    int    expected_samples;

    if (!$value$plusargs("tap_reset=%s", tap_reset)) begin
      tap_reset = "trst";
    end
    tap_by_tms = (tap_reset == "tms");
    if (tap_by_tms) begin
      $display("netsim: TAP reset by 5 tck cycles with TMS high, trst_n high");
    end else begin
      $display("netsim: TAP reset by trst_n");
    end

    // tdo is still unknown inside a TMS reset, so the sample inside the
    // resets is taken only with trst_n
    svf_mode = 1'b0;
    expected_samples = tap_by_tms ? CHECK_CYCLES : CHECK_CYCLES + 1;
    fork
      apply_resets(1'b1, tap_by_tms);
      begin
        #(RESET_START - 0.5);
        unknown_at_start = $countbits(control, 1'bx, 1'bz);
      end
      begin
        if (!tap_by_tms) begin
          #(RESET_START + RST_LENGTH - CLK_PERIOD);
          check_control("last clk cycle of rst_n");
        end
      end
    join

    ready_cycle = -1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_control("after release");
      if (ready_cycle < 0 && lsu_req_ready === 1'b1) begin
        ready_cycle = int'(($realtime - rst_release) / CLK_PERIOD);
      end
    end

    $display("netsim: xcheck sampled %0d control outputs %0d times, %0d unknown",
             CONTROL_COUNT, samples, unknowns);
    $display("netsim: lsu_req_ready first high %0d clk cycles after rst_n", ready_cycle);
    $display("netsim: %0d of %0d control outputs unknown before reset", unknown_at_start, CONTROL_COUNT);

    // A netlist that starts fully known would make this check empty
    if (unknown_at_start == 0) begin
      $display("netsim: nothing was unknown at the start, so the run shows nothing");
      $display("NETSIM FAIL");
    end else if (samples != expected_samples) begin
      $display("netsim: expected %0d samples", expected_samples);
      $display("NETSIM FAIL");
    end else if (unknowns != 0) begin
      $display("NETSIM FAIL");
    end else begin
      $display("NETSIM PASS xcheck");
    end
    $finish;
  endtask

  // SVF player
  // Each vector line is one tck cycle, four characters for TMS, TDI, TRST_N
  // and the expected TDO (x where nothing is compared), and in a scan the
  // bit number. TMS, TDI and TRST_N change on the falling edge and TDO is
  // compared at the rising edge, as a tester strobes it.
  // Lines starting with "@" name the SVF line that the vectors below come from.
  string svf_line;
  int    compares;
  int    mismatches;
  int    declared_compares;
  int    vectors;

  task automatic run_svf();
    string vector_path;
    string text;
    int    file;
    int    scanned;
    int    statement_mismatches;
    string vector;
    int    scan_bit;
    byte   tdo_expect;

    svf_mode = 1'b1;
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $display("netsim: no +vectors= given");
      $display("NETSIM FAIL");
      $finish;
    end
    file = $fopen(vector_path, "r");
    if (file == 0) begin
      $display("netsim: cannot read %s", vector_path);
      $display("NETSIM FAIL");
      $finish;
    end

    // trst_n stays asserted from power-up until the SVF releases it
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    apply_resets(1'b0, 1'b0);

    declared_compares = -1;
    statement_mismatches = 0;
    while ($fgets(text, file)) begin
      if (text.len() == 0 || text[0] == "\n") begin
        continue;
      end
      if (text[0] == "#") begin
        scanned = $sscanf(text, "# compares %d", declared_compares);
        continue;
      end
      // Stop at the end of the first statement that mismatched
      if (text[0] == "@") begin
        if (statement_mismatches != 0) begin
          break;
        end
        svf_line = text.substr(1, text.len() - 2);
        continue;
      end
      scan_bit = -1;
      scanned = $sscanf(text, "%s %d", vector, scan_bit);
      if (scanned < 1 || vector.len() != 4) begin
        $display("netsim: unreadable vector line: %s", text);
        mismatches++;
        statement_mismatches++;
        break;
      end

      tck_player = 1'b0;
      tms = (vector[0] == "1");
      tdi = (vector[1] == "1");
      trst_n = (vector[2] == "1");
      tdo_expect = vector[3];
      #(TCK_PERIOD / 2);
      if (tdo_expect != "x") begin
        compares++;
        if (tdo !== (tdo_expect == "1")) begin
          mismatches++;
          statement_mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("netsim: TDO %b, expected %c, scan bit %0d at %0.2f ns, SVF line %s",
                     tdo, tdo_expect, scan_bit, $realtime, svf_line);
          end
        end
      end
      tck_player = 1'b1;
      #(TCK_PERIOD / 2);
      vectors++;
    end
    tck_player = 1'b0;
    $fclose(file);

    // BIST ends with the clearing sweep, after which the cache must take
    // requests again with every control output known
    if (mismatches == 0) begin
      for (int cycle = 0; cycle < AFTER_BIST_CYCLES; cycle++) begin
        @(negedge clk);
        check_control("after the SVF");
      end
    end

    $display("netsim: SVF replay %0d tck cycles, %0d TDO compares, %0d mismatches", vectors, compares, mismatches);
    if (mismatches != 0) begin
      $display("netsim: first failing statement at SVF line %s", svf_line);
      $display("NETSIM FAIL");
    end else if (unknowns != 0 || lsu_req_ready !== 1'b1) begin
      $display("netsim: after the SVF %0d control outputs were unknown, lsu_req_ready %b", unknowns, lsu_req_ready);
      $display("NETSIM FAIL");
    end else if (compares != declared_compares) begin
      $display("netsim: vector file declares %0d compares", declared_compares);
      $display("NETSIM FAIL");
    end else begin
      $display("NETSIM PASS svf");
    end
    $finish;
  endtask

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test)) begin
      test = "xcheck";
    end
    if (test == "xcheck") begin
      run_xcheck();
    end else if (test == "svf") begin
      run_svf();
    end else begin
      $display("netsim: unknown test %s", test);
      $display("NETSIM FAIL");
      $finish;
    end
  end

endmodule
