`timescale 1ns/1ps

module power_modes_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int CHAINS = 9;
  localparam int FABRIC_CHAIN = 8;
  localparam int RESET_SETTLE_CYCLES = 16;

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

  // functional inputs idle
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
    scan_in = '0;
  end

  function automatic void fail(string message);
    $display("POWER SIM FAIL");
    $fatal(1, "%s", message);
  endfunction

  function automatic int required_plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      fail($sformatf("plusarg +%s is missing", name));
    end
    return value;
  endfunction

  string mode;
  string dump_file;
  int core_period_ps;
  real core_period_ns;
  real fabric_period_ns;
  int window_from_ns;
  int window_cycles;
  int settle_cycles;

  // mode, clocks and test inputs
  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    if (!$value$plusargs("mode=%s", mode)) begin
      fail("plusarg +mode is missing");
    end
    if (!$value$plusargs("dump_file=%s", dump_file)) begin
      fail("plusarg +dump_file is missing");
    end
    window_from_ns = required_plusarg("window_from_ns");
    window_cycles = required_plusarg("window_cycles");

    if (mode == "shift" || mode == "capture") begin
      core_period_ps = $rtoi(SHIFT_PERIOD_NS * 1000.0);
      fabric_period_ns = SHIFT_PERIOD_NS;
      scan_en = 1'b1;
      scan_mode = 1'b1;
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      settle_cycles = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = required_plusarg($sformatf("chain_length_%0d", chain));
        if (length > settle_cycles) begin
          settle_cycles = length;
        end
      end
    end else if (mode == "reset") begin
      core_period_ps = required_plusarg("core_period_ps");
      if (core_period_ps < 2) begin
        fail($sformatf("a core clock period of %0d ps", core_period_ps));
      end
      fabric_period_ns = FABRIC_PERIOD_NS;
      scan_en = 1'b0;
      scan_mode = 1'b0;
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      settle_cycles = RESET_SETTLE_CYCLES;
    end else begin
      fail($sformatf("mode %s is not shift, capture or reset", mode));
    end
    core_period_ns = core_period_ps / 1000.0;
    if (mode == "capture" && window_cycles != 1) begin
      fail($sformatf("a capture window holds one cycle, not %0d", window_cycles));
    end

    // the window starts on a falling edge of both clocks and holds whole cycles of each
    if (window_from_ns < settle_cycles * fabric_period_ns) begin
      fail($sformatf("the window starts at %0d ns, before %0d cycles of %0.1f ns have settled the block", window_from_ns,
                     settle_cycles, fabric_period_ns));
    end
    if (window_cycles < 1 || !whole_cycles(window_from_ns, fabric_period_ns)
        || !whole_cycles(window_cycles * core_period_ns, fabric_period_ns)) begin
      fail($sformatf("a window of %0d cycles from %0d ns does not hold whole cycles of both clocks", window_cycles,
                     window_from_ns));
    end

    // an odd period in ps is split into whole picoseconds, so that no edge is rounded
    fork
      forever begin
        #((core_period_ps - core_period_ps / 2) / 1000.0) core_clk = 1'b1;
        #((core_period_ps / 2) / 1000.0) core_clk = 1'b0;
      end
      forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
    join_none
  end

  function automatic bit whole_cycles(real time_ns, real period_ns);
    return longint'(time_ns * 1000.0) % longint'(period_ns * 1000.0) == 0;
  endfunction

  // pseudo-random data on every chain, driven at the falling edge as the scan shift check does
  initial begin
    logic [15:0] lfsr[CHAINS];

    #0;
    if (mode == "shift" || mode == "capture") begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1f35);
      end
      forever begin
        @(negedge core_clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = lfsr[chain][0];
          lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        end
      end
    end
  end

  // one capture pulse inside the window
  // The window opens on a falling edge, so scan_en falls a quarter period before the window's only rising edge and
  // rises again a quarter period after it, and both of its transitions fall inside the window.
  initial begin
    #0;
    if (mode == "capture") begin
      #(window_from_ns + core_period_ns / 4.0);
      scan_en = 1'b0;
      @(posedge core_clk);
      #(core_period_ns / 4.0);
      scan_en = 1'b1;
    end
  end

  // state at the start of the window, then the window itself
  initial begin
    #0;
    #(window_from_ns);
    if ((mode == "shift" || mode == "capture") && $isunknown(scan_out)) begin
      fail($sformatf("scan_out is %b after %0d shift cycles, so the chains are not filled", scan_out,
                     $rtoi(window_from_ns / core_period_ns)));
    end
    if (mode == "reset" && $isunknown({lsu_req_ready, lsu_resp_valid, version_violation_valid, l2_req_valid, l2_wb_valid,
                                       l2_fill_ready, l2_probe_ready, ahb_hreadyout, ahb_hresp, ahb_irq, scan_out})) begin
      fail($sformatf("control outputs are unknown after %0d ns in reset", window_from_ns));
    end
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    #(window_cycles * core_period_ns);
    $display("power window: mode %s, %0d cycles of %0.3f ns (core_clk) and %0.1f ns (fabric_clk) from %0d ns to %0.1f ns",
             mode, window_cycles, core_period_ns, fabric_period_ns, window_from_ns, $realtime);
    $display("POWER SIM PASS");
    $finish;
  end

endmodule
