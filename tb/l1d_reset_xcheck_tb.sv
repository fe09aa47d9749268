`timescale 1ns/1ps

module l1d_reset_xcheck_tb;

  localparam int SYNC_STAGES = 2;
  localparam int CHECK_CYCLES = 100;
  localparam int FABRIC_CHAIN = 8;

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;

  logic         lsu_req_valid;
  logic         lsu_req_ready;
  logic [39:0]  lsu_req_addr;
  logic [5:0]   lsu_req_version;
  logic         lsu_req_store;
  logic [127:0] lsu_req_wdata;
  logic [15:0]  lsu_req_mask;
  logic         lsu_resp_valid;
  logic [127:0] lsu_resp_data;
  logic         lsu_resp_hit;
  logic         lsu_resp_violation;
  logic         version_start_valid;
  logic [5:0]   version_start_id;
  logic         version_commit_valid;
  logic [5:0]   version_commit_id;
  logic         version_squash_valid;
  logic [5:0]   version_squash_id;
  logic [63:0]  version_free;
  logic         version_violation_valid;
  logic [5:0]   version_violation_id;

  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [33:0]  l2_req_addr;
  logic [1:0]   l2_req_op;
  logic [2:0]   l2_req_id;
  logic         l2_wb_valid;
  logic         l2_wb_ready;
  logic [1:0]   l2_wb_op;
  logic [2:0]   l2_wb_id;
  logic [127:0] l2_wb_data;
  logic         l2_wb_last;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [127:0] l2_fill_data;
  logic [2:0]   l2_fill_id;
  logic         l2_fill_last;
  logic         l2_fill_exclusive;
  logic         l2_probe_valid;
  logic         l2_probe_ready;
  logic [33:0]  l2_probe_addr;
  logic         l2_probe_invalidate;

  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  // nothing inside the design is initialised
  maluku_l1d dut (.*);

  // idle inputs
  initial begin
    lsu_req_valid = 1'b0;
    lsu_req_addr = '0;
    lsu_req_version = '0;
    lsu_req_store = 1'b0;
    lsu_req_wdata = '0;
    lsu_req_mask = '0;
    version_start_valid = 1'b0;
    version_start_id = '0;
    version_commit_valid = 1'b0;
    version_commit_id = '0;
    version_squash_valid = 1'b0;
    version_squash_id = '0;
    l2_req_ready = 1'b0;
    l2_wb_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
    l2_fill_id = '0;
    l2_fill_last = 1'b0;
    l2_fill_exclusive = 1'b0;
    l2_probe_valid = 1'b0;
    l2_probe_addr = '0;
    l2_probe_invalidate = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // clocks from +period_ns (1.0 ns if it is absent) and +fabric_period_ns (2.5 ns), in whole picoseconds with the
  // low half first
  real core_period_ns = 1.0;
  real fabric_period_ns = 2.5;
  longint core_period_ps;
  longint fabric_period_ps;
  longint reset_ps;
  bit clocks_set = 1'b0;
  real core_release_ns;
  real fabric_release_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    core_period_ps = longint'(core_period_ns * 1000.0);
    fabric_period_ps = longint'(fabric_period_ns * 1000.0);
    if (core_period_ps < 2 || fabric_period_ps < 2 || core_period_ns * 1000.0 - core_period_ps > 1.0e-6 ||
        core_period_ps - core_period_ns * 1000.0 > 1.0e-6 || fabric_period_ns * 1000.0 - fabric_period_ps > 1.0e-6 ||
        fabric_period_ps - fabric_period_ns * 1000.0 > 1.0e-6) begin
      $display("clocks: periods of %0g and %0g ns are not positive whole numbers of picoseconds", core_period_ns,
               fabric_period_ns);
      $display("RESET XCHECK FAIL");
      $fatal(1, "clock periods that the time step cannot give");
    end
    reset_ps = 32 * core_period_ps > 16 * fabric_period_ps ? 32 * core_period_ps : 16 * fabric_period_ps;
    $display("clocks: core_clk %.3f ns, fabric_clk %.3f ns; resets held at least %.3f ns (32 core_clk cycles %.3f ns, 16 fabric_clk cycles %.3f ns)",
             core_period_ps / 1000.0, fabric_period_ps / 1000.0, reset_ps / 1000.0, 32 * core_period_ps / 1000.0,
             16 * fabric_period_ps / 1000.0);
    clocks_set = 1'b1;
  end

  initial begin
    core_clk = 1'b0;
    wait (clocks_set);
    forever begin
      #(((core_period_ps + 1) / 2) / 1000.0);
      core_clk = 1'b1;
      #((core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    wait (clocks_set);
    forever begin
      #(((fabric_period_ps + 1) / 2) / 1000.0);
      fabric_clk = 1'b1;
      #((fabric_period_ps / 2) / 1000.0);
      fabric_clk = 1'b0;
    end
  end

  // resets of the shortest length that the specification allows, each released at the first falling edge of its
  // own clock from then on
  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait (clocks_set);
    fork
      begin
        do begin
          @(negedge core_clk);
          core_release_ns = $realtime;
        end while (core_release_ns * 1000.0 + 0.5 < reset_ps);
        core_rst_n = 1'b1;
      end
      begin
        do begin
          @(negedge fabric_clk);
          fabric_release_ns = $realtime;
        end while (fabric_release_ns * 1000.0 + 0.5 < reset_ps);
        fabric_rst_n = 1'b1;
      end
    join
    $display("resets: core_rst_n released at %.3f ns, fabric_rst_n at %.3f ns", core_release_ns, fabric_release_ns);
  end

  // outputs of each clock domain
  function automatic bit core_unknown();
    return $isunknown({lsu_req_ready, lsu_resp_valid, lsu_resp_hit, lsu_resp_violation, version_free, version_violation_valid,
            l2_req_valid, l2_wb_valid, l2_wb_last, l2_fill_ready, l2_probe_ready, scan_out[FABRIC_CHAIN-1:0]});
  endfunction

  function automatic bit fabric_unknown();
    return $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq, scan_out[FABRIC_CHAIN]});
  endfunction

  task automatic report_core();
    $display("  lsu_req_ready=%b lsu_resp_valid=%b lsu_resp_hit=%b lsu_resp_violation=%b", lsu_req_ready, lsu_resp_valid,
             lsu_resp_hit, lsu_resp_violation);
    $display("  version_free=%h version_violation_valid=%b", version_free, version_violation_valid);
    $display("  l2_req_valid=%b l2_wb_valid=%b l2_wb_last=%b l2_fill_ready=%b l2_probe_ready=%b", l2_req_valid, l2_wb_valid,
             l2_wb_last, l2_fill_ready, l2_probe_ready);
    $display("  scan_out[%0d:0]=%b", FABRIC_CHAIN - 1, scan_out[FABRIC_CHAIN-1:0]);
  endtask

  task automatic report_fabric();
    $display("  ahb_hreadyout=%b ahb_hresp=%b ahb_irq=%b scan_out[%0d]=%b", ahb_hreadyout, ahb_hresp, ahb_irq, FABRIC_CHAIN,
             scan_out[FABRIC_CHAIN]);
  endtask

  // sampled mid-cycle, from the cycle after the synchronized release
  int core_failures = 0;
  int fabric_failures = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  bit core_done = 1'b0;
  bit fabric_done = 1'b0;

  initial begin
    @(posedge core_rst_n);
    repeat (SYNC_STAGES + 1) @(posedge core_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      core_samples++;
      if (core_unknown()) begin
        core_failures++;
        if (core_failures <= 5) begin
          $display("x on a core_clk output at %0.1f ns", $realtime);
          report_core();
        end
      end
    end
    core_done = 1'b1;
  end

  initial begin
    @(posedge fabric_rst_n);
    repeat (SYNC_STAGES + 1) @(posedge fabric_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge fabric_clk);
      fabric_samples++;
      if (fabric_unknown()) begin
        fabric_failures++;
        if (fabric_failures <= 5) begin
          $display("x on a fabric_clk output at %0.1f ns", $realtime);
          report_fabric();
        end
      end
    end
    fabric_done = 1'b1;
  end

  // verdict
  initial begin
    wait (core_done && fabric_done);
    $display("core_clk: %0d cycles checked, %0d with x or z", core_samples, core_failures);
    $display("fabric_clk: %0d cycles checked, %0d with x or z", fabric_samples, fabric_failures);
    if (core_failures == 0 && fabric_failures == 0 && core_samples == CHECK_CYCLES && fabric_samples == CHECK_CYCLES) begin
      $display("RESET XCHECK PASS");
      $finish;
    end else begin
      $display("RESET XCHECK FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
  end

  // watchdog
  initial begin
    wait (clocks_set);
    #((reset_ps + 4 * CHECK_CYCLES * (core_period_ps > fabric_period_ps ? core_period_ps : fabric_period_ps)) / 1000.0);
    $display("RESET XCHECK FAIL");
    $fatal(1, "watchdog: the check did not finish");
  end

endmodule
