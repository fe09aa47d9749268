`timescale 1ns/1ps

module scan_shift_tb;

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int CHAINS = 9;
  localparam int CHECK_BITS = 256;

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

  maluku_l1d dut (.*);

  // shift mode, functional inputs idle
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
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
  end

  // chain lengths, inversions and clocks as traced from the netlist
  int lengths[CHAINS];
  int inversions[CHAINS];
  int clocks[CHAINS];
  int errors[CHAINS];
  int checked[CHAINS];
  int longest_ns;

  function automatic int required_plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "plusarg +%s is missing", name);
    end
    return value;
  endfunction

  // clocks
  // The core clock runs at the configuration's functional period, and an odd period in ps is split into whole
  // picoseconds, so that no edge is rounded. The watchdog counts fabric_clk periods, so a longer one is refused.
  int core_period_ps;

  initial begin
    core_clk = 1'b0;
    core_period_ps = required_plusarg("core_period_ps");
    if (core_period_ps < 2 || core_period_ps > $rtoi(FABRIC_PERIOD_NS * 1000.0)) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "a core clock period of %0d ps", core_period_ps);
    end
    $display("core_clk period %0d ps", core_period_ps);
    forever begin
      #((core_period_ps - core_period_ps / 2) / 1000.0) core_clk = 1'b1;
      #((core_period_ps / 2) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    longest_ns = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = required_plusarg($sformatf("chain_length_%0d", chain));
      inversions[chain] = required_plusarg($sformatf("chain_invert_%0d", chain));
      clocks[chain] = required_plusarg($sformatf("chain_clock_%0d", chain));
      if (lengths[chain] < 1 || inversions[chain] > 1 || inversions[chain] < 0 || clocks[chain] > 1 || clocks[chain] < 0) begin
        $display("SCAN SHIFT FAIL");
        $fatal(1, "chain %0d: bad plusargs", chain);
      end
      if (int'((lengths[chain] + CHECK_BITS) * FABRIC_PERIOD_NS) > longest_ns) begin
        longest_ns = int'((lengths[chain] + CHECK_BITS) * FABRIC_PERIOD_NS);
      end
    end
  end

  task automatic wait_falling(int clock);
    if (clock == 0) begin
      @(negedge core_clk);
    end else begin
      @(negedge fabric_clk);
    end
  endtask

  // scan_in is driven and scan_out sampled at each falling edge, so the bit driven in cycle k is due in cycle k + length
  task automatic shift(int chain);
    logic pattern[$];
    logic [15:0] lfsr;
    logic expected;

    lfsr = 16'hace1 ^ 16'(chain * 16'h1f35);
    for (int cycle = 0; cycle < lengths[chain] + CHECK_BITS; cycle++) begin
      wait_falling(clocks[chain]);
      if (cycle >= lengths[chain]) begin
        expected = pattern[cycle - lengths[chain]] ^ inversions[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 3) begin
            $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      pattern.push_back(lfsr[0]);
      scan_in[chain] = lfsr[0];
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  endtask

  initial begin
    int failures;

    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      errors[index] = 0;
      checked[index] = 0;
      fork
        shift(index);
      join_none
    end
    wait fork;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %s, %0d flip-flops, %s, %0d bits checked, %0d wrong", chain,
               clocks[chain] == 0 ? "core_clk" : "fabric_clk", lengths[chain], inversions[chain] != 0 ? "inverting" : "not inverting",
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != CHECK_BITS) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chains did not shift", failures);
    end
  end

  // watchdog
  initial begin
    #1;
    #(longest_ns * 2);
    $display("SCAN SHIFT FAIL");
    $fatal(1, "watchdog: the shift did not finish");
  end

endmodule
