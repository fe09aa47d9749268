`timescale 1ns/1ps

module l1d_config_reset_tb;

  localparam int LINE_BUFFERS = 4;
  localparam longint FABRIC_PERIOD_PS = 2500;
  localparam longint CORE_HALF_PS = 500;
  localparam longint RESET_PS = 40000;
  localparam int RESET_CYCLES = 16;
  localparam longint SKEW_PS = 100;
  localparam longint STEP_PS = 5;

  // core edges sit 313 ps off the fabric edges, and the falls lie 2 ps off the 5 ps grid of both clocks, so that
  // neither a fall nor a branch delayed by 100 ps lands on an edge, where zero-delay simulation would race
  localparam longint CORE_PHASE_PS = 313;
  localparam longint GRID_PS = 2;

  localparam logic [31:0] ADDRESS_CONFIG = 32'h04;
  localparam logic [1:0] FIRST_VALUE = 2'b01;
  localparam logic [1:0] SECOND_VALUE = 2'b10;
  localparam logic [1:0] CONFIG_RESET = 2'b11;

  localparam int DELAY_SETS = 3;
  localparam int MAX_CYCLES = 16;

  typedef enum int {
    PENDING,
    WAITING,
    ENDING,
    DONE
  } stage_t;

  function automatic string stage_name(stage_t stage);
    case (stage)
      PENDING: return "address phase open";
      WAITING: return "waiting";
      ENDING: return "last data cycle";
      default: return "done";
    endcase
  endfunction

  // the simulator drops the fraction of $realtime when it is cast in the same expression
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // clocks
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;

  always #(FABRIC_PERIOD_PS / 2000.0) fabric_clk = !fabric_clk;

  initial begin
    #(CORE_PHASE_PS / 1000.0);
    forever begin
      core_clk = !core_clk;
      #(CORE_HALF_PS / 1000.0);
    end
  end

  // top-level ports
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;

  assign ahb_hready = ahb_hreadyout;

  // core side of the log, idle
  logic        log_push = 1'b0;
  logic [31:0] log_entry = '0;
  logic        log_full;
  logic [1:0]  config_q;

  // the two paths by which the fabric domain sees core_rst_n, behind the delays further down: the crossing's leaves
  // the port's register, and the port's enters it
  logic core_reset_crossing;
  logic core_alive_port;

  // wiring of maluku_l1d, with the two paths in place of core_reset_seen and core_alive_fabric

  // resets, each also carried into the other domain
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic fabric_alive_core;
  logic core_alive_fabric;
  logic core_rst_n_comb;
  logic fabric_rst_n_comb;

  l1d_reset_sync u_core_reset (
    .clk        (core_clk),
    .arst_n     (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  l1d_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .arst_n     (fabric_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_rst_sync_n)
  );

  l1d_reset_sync u_fabric_alive_sync (
    .clk        (core_clk),
    .arst_n     (fabric_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_alive_core)
  );

  l1d_reset_sync u_core_alive_sync (
    .clk        (fabric_clk),
    .arst_n     (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_alive_fabric)
  );

  // the fabric end takes the core's reset from the port's register, which the port's answers follow too
  logic core_reset_seen;

  assign core_rst_n_comb = core_rst_sync_n && fabric_alive_core;
  assign fabric_rst_n_comb = fabric_rst_sync_n && !core_reset_crossing;

  // violation log, core to fabric
  logic        log_rd_en;
  logic [31:0] log_rd_data;
  logic        log_empty;
  logic        log_overflow;

  l1d_log_fifo #(
    .DEPTH (8),
    .WIDTH (32)
  ) u_log_fifo (
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n_comb),
    .wr_en       (log_push),
    .wr_data     (log_entry),
    .wr_full     (log_full),
    .rd_clk      (fabric_clk),
    .rd_rst_n    (fabric_rst_n_comb),
    .rd_en       (log_rd_en),
    .rd_data     (log_rd_data),
    .rd_empty    (log_empty),
    .rd_overflow (log_overflow)
  );

  // configuration, fabric to core
  logic       config_write_valid;
  logic [1:0] config_write_data;
  logic       config_busy;

  l1d_config_sync u_config_sync (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n_comb (fabric_rst_n_comb),
    .write_valid       (config_write_valid),
    .write_data        (config_write_data),
    .busy              (config_busy),
    .core_clk          (core_clk),
    .core_rst_n_comb   (core_rst_n_comb),
    .config_q          (config_q)
  );

  l1d_ahb_port #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_ahb_port (
    .fabric_clk         (fabric_clk),
    .fabric_rst_sync_n  (fabric_rst_sync_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .log_rd_en          (log_rd_en),
    .log_rd_data        (log_rd_data),
    .log_empty          (log_empty),
    .log_overflow       (log_overflow),
    .config_write_valid (config_write_valid),
    .config_write_data  (config_write_data),
    .config_busy        (config_busy),
    .core_in_reset      (!core_alive_port),
    .core_reset_seen    (core_reset_seen)
  );

  // transport delays, set for each run of the sweep
  l1d_transport_delay u_crossing_delay (
    .source (core_reset_seen),
    .branch (core_reset_crossing)
  );

  l1d_transport_delay u_port_delay (
    .source (core_alive_fabric),
    .branch (core_alive_port)
  );

  // the fabric domain has the fall once a path from core_alive_fabric has carried it, and the rule counts from there
  logic fall_arrived;

  assign fall_arrived = !core_alive_port;

  // AHB master, issuing the list back to back and following each data phase edge by edge
  typedef struct {
    bit          write;
    logic [31:0] address;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    bit          done;
    bit          error;
    bit          taken;
    bit          two_cycle_fault;
    logic [31:0] rdata;
    longint      address_end_ps;
    longint      data_end_ps;
    int          waits;
    int          edges_after_fall;
  } result_t;

  transfer_t transfers[$];
  result_t   results[$];
  int        next_issue;
  int        address_slot = -1;
  int        data_slot = -1;
  bit        error_first_cycle;
  bit        fall_seen;
  int        edges_after_fall;
  int        port_reset_edge;
  int        crossing_reset_edge;

  task automatic complete(int slot);
    results[slot].done = 1;
    results[slot].error = ahb_hresp;
    results[slot].rdata = ahb_hrdata;
    results[slot].data_end_ps = now_ps();
    results[slot].edges_after_fall = fall_seen ? edges_after_fall : 0;
    results[slot].two_cycle_fault |= ahb_hresp !== error_first_cycle;

    // an OKAY CONFIG write must leave its request in the crossing
    if (transfers[slot].write && transfers[slot].address == ADDRESS_CONFIG && !ahb_hresp) begin
      results[slot].taken = u_config_sync.fabric_rst_n_comb && u_config_sync.write_valid && !u_config_sync.busy &&
                            u_config_sync.write_data == transfers[slot].data[1:0];
    end
  endtask

  always @(posedge fabric_clk) begin
    if (fall_seen) begin
      edges_after_fall++;
      if (port_reset_edge == 0 && u_ahb_port.core_in_reset === 1'b1) begin
        port_reset_edge = edges_after_fall;
      end
      if (crossing_reset_edge == 0 && u_config_sync.fabric_rst_n_comb === 1'b0) begin
        crossing_reset_edge = edges_after_fall;
      end
    end
    if (ahb_hreadyout === 1'b1) begin
      if (data_slot >= 0) begin
        complete(data_slot);
      end
      data_slot = address_slot;
      address_slot = -1;
      error_first_cycle = 0;
      if (data_slot >= 0) begin
        results[data_slot].address_end_ps = now_ps();
        ahb_hwdata <= transfers[data_slot].data;
      end
      if (next_issue < transfers.size()) begin
        address_slot = next_issue;
        next_issue++;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= transfers[address_slot].address;
        ahb_hwrite <= transfers[address_slot].write;
        ahb_hsize <= 3'd2;
      end
      else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end
    else if (data_slot >= 0) begin
      results[data_slot].waits++;
      if (error_first_cycle) begin
        results[data_slot].two_cycle_fault = 1;
      end
      error_first_cycle = ahb_hresp === 1'b1;
    end
  end

  task automatic issue(bit write, logic [31:0] address, logic [31:0] data);
    transfer_t transfer;
    result_t result;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfers.push_back(transfer);
    results.push_back(result);
  endtask

  task automatic wait_transfers(output bit timed_out);
    int cycles;
    cycles = 0;
    timed_out = 0;
    while (next_issue < transfers.size() || address_slot >= 0 || data_slot >= 0) begin
      @(negedge fabric_clk);
      cycles++;
      if (cycles > 100) begin
        timed_out = 1;
        break;
      end
    end
  endtask

  // values the core register takes
  bit core_took[2];

  always @(negedge core_clk) begin
    if (config_q == FIRST_VALUE) begin
      core_took[0] = 1;
    end
    if (config_q == SECOND_VALUE) begin
      core_took[1] = 1;
    end
  end

  // results
  localparam int PHASES = 2;
  longint crossing_delay_ps;
  longint port_delay_ps;
  string delay_names[DELAY_SETS] = '{"port path +100 ps", "equal paths", "crossing path +100 ps"};
  int    error_count;
  int    point_count[PHASES][DELAY_SETS][MAX_CYCLES];
  int    point_failures[PHASES][DELAY_SETS][MAX_CYCLES];
  int    order_count[PHASES][DELAY_SETS][4];
  string cycle_names[PHASES][DELAY_SETS][MAX_CYCLES];

  // both domains go through a reset and back, then write 1 and write 2 to CONFIG are issued at the fabric_clk edge
  // at origin_ps; with with_fall, core_rst_n falls fall_offset_ps after that edge and is held for the minimum length
  task automatic run_point(input int phase, input bit with_fall, input longint fall_offset_ps, output string faults[$],
                           output stage_t stages[2], output longint origin_ps, output int order);
    bit timed_out;
    bit bus_error[2];
    longint fall_ps;
    longint crossing_lag_ps;
    longint port_lag_ps;
    bit config_error;
    logic [31:0] config_value;

    faults.delete();
    order = 0;

    // every point of a phase starts at the same phase of the two clocks
    do begin
      @(posedge fabric_clk);
    end while ((now_ps() - FABRIC_PERIOD_PS / 2) % (2 * FABRIC_PERIOD_PS) != phase * FABRIC_PERIOD_PS);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(negedge fabric_clk);

    transfers.delete();
    results.delete();
    next_issue = 0;
    core_took = '{0, 0};
    fall_seen = 0;
    edges_after_fall = 0;
    port_reset_edge = 0;
    crossing_reset_edge = 0;
    u_crossing_delay.source_change_ps = -1;
    u_crossing_delay.branch_change_ps = -1;
    u_port_delay.source_change_ps = -1;
    u_port_delay.branch_change_ps = -1;
    origin_ps = now_ps() + FABRIC_PERIOD_PS / 2;
    issue(1, ADDRESS_CONFIG, 32'(FIRST_VALUE));
    issue(1, ADDRESS_CONFIG, 32'(SECOND_VALUE));

    // the fall, and where each write stands when it reaches the fabric domain
    stages = '{DONE, DONE};
    bus_error = '{0, 0};
    if (with_fall) begin
      #((origin_ps + fall_offset_ps - now_ps()) / 1000.0);
      fall_ps = now_ps();
      core_rst_n = 1'b0;
      wait (fall_arrived);
      for (int slot = 0; slot < 2; slot++) begin
        if (results[slot].done) begin
          stages[slot] = DONE;
        end
        else if (data_slot == slot) begin
          stages[slot] = ahb_hreadyout ? ENDING : WAITING;
          bus_error[slot] = ahb_hresp;
        end
        else begin
          stages[slot] = PENDING;
        end
      end
      fall_seen = 1;
      repeat (2) @(negedge fabric_clk);
    end

    wait_transfers(timed_out);
    if (timed_out) begin
      faults.push_back("the writes never completed");
    end

    // the rule, write by write
    for (int slot = 0; slot < 2; slot++) begin
      string name;
      name = $sformatf("write %0d (%s when the fall arrived)", slot + 1, stage_name(stages[slot]));
      if (!results[slot].done) begin
        continue;
      end
      if (results[slot].two_cycle_fault) begin
        faults.push_back($sformatf("%s: ERROR not in two cycles", name));
      end
      case (stages[slot])
        PENDING, WAITING: begin
          if (!results[slot].error) begin
            faults.push_back($sformatf("%s answered OKAY %0d edges after the fall arrived, not ERROR", name,
                                       results[slot].edges_after_fall));
          end
        end
        ENDING: begin
          if (results[slot].error != bus_error[slot]) begin
            faults.push_back($sformatf("%s changed its answer on the bus", name));
          end
        end
        default: begin
          if (results[slot].error) begin
            faults.push_back($sformatf("%s answered ERROR", name));
          end
        end
      endcase

      // only a write already in its last data cycle may be lost with an OKAY, at the first edge
      if (!results[slot].error && !results[slot].taken &&
          !(stages[slot] == ENDING && results[slot].edges_after_fall == 1)) begin
        faults.push_back($sformatf("%s answered OKAY %0d edges after the fall arrived, into a handshake held in reset", name,
                                   results[slot].edges_after_fall));
      end
      if (results[slot].error && core_took[slot]) begin
        faults.push_back($sformatf("%s answered ERROR, but the core register took its value", name));
      end
    end

    // held for the minimum length, by which time each branch lags its source by its delay
    if (with_fall) begin
      while (now_ps() - fall_ps < RESET_PS) begin
        @(negedge fabric_clk);
      end
      crossing_lag_ps = u_crossing_delay.branch_change_ps - u_crossing_delay.source_change_ps;
      port_lag_ps = u_port_delay.branch_change_ps - u_port_delay.source_change_ps;
      if (u_crossing_delay.source_change_ps < fall_ps || u_port_delay.source_change_ps < fall_ps ||
          crossing_lag_ps != crossing_delay_ps || port_lag_ps != port_delay_ps) begin
        faults.push_back($sformatf("bench: branches to the crossing and the port lag %0d ps and %0d ps, set %0d ps and %0d ps",
                                   crossing_lag_ps, port_lag_ps, crossing_delay_ps, port_delay_ps));
      end
      order = crossing_reset_edge - port_reset_edge;

      // after the release both ends must be back at their reset value
      core_rst_n = 1'b1;
      repeat (10) @(negedge fabric_clk);
      if (config_q !== CONFIG_RESET) begin
        faults.push_back($sformatf("core register %b after the reset", config_q));
      end
    end
    else begin
      repeat (12) @(negedge fabric_clk);
      if (config_q !== SECOND_VALUE || !core_took[0] || !core_took[1]) begin
        faults.push_back($sformatf("core register %b, took write 1 %0d and write 2 %0d", config_q, core_took[0],
                                   core_took[1]));
      end
    end

    issue(0, ADDRESS_CONFIG, 32'd0);
    wait_transfers(timed_out);
    config_error = results[2].error;
    config_value = results[2].rdata;
    if (timed_out || config_error || config_value !== 32'(with_fall ? CONFIG_RESET : SECOND_VALUE)) begin
      faults.push_back($sformatf("read of CONFIG gave %h, error %0d", config_value, config_error));
    end
  endtask

  initial begin
    string faults[$];
    string setting;
    stage_t stages[2];
    longint origin_ps;
    longint sweep_end_ps;
    longint before_edge_ps;
    int order;
    int cycle;
    int points;

    #1;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int delay_set = 0; delay_set < DELAY_SETS; delay_set++) begin
        port_delay_ps = delay_set == 0 ? SKEW_PS : 0;
        crossing_delay_ps = delay_set == 2 ? SKEW_PS : 0;
        u_port_delay.delay = port_delay_ps / 1000.0;
        u_crossing_delay.delay = crossing_delay_ps / 1000.0;

        // the writes with no reset give the span of the sweep
        run_point(phase, 0, 0, faults, stages, origin_ps, order);
        setting = $sformatf("%s, core_clk edges at +%0d ps", delay_names[delay_set],
                            ((CORE_PHASE_PS - origin_ps) % (2 * CORE_HALF_PS) + 2 * CORE_HALF_PS) % (2 * CORE_HALF_PS));
        sweep_end_ps = results[1].data_end_ps - origin_ps + FABRIC_PERIOD_PS;
        if (results[0].waits != 0 || results[1].waits < 1) begin
          faults.push_back($sformatf("write 1 waited %0d cycles and write 2 %0d, not 0 and at least 1",
                                     results[0].waits, results[1].waits));
        end
        if (sweep_end_ps > MAX_CYCLES * FABRIC_PERIOD_PS) begin
          faults.push_back($sformatf("bench: a sweep of %0d ps is longer than the bench's %0d cycles", sweep_end_ps,
                                     MAX_CYCLES));
        end
        $display("%s  %s: no reset, write 1 ends at edge %0d, write 2 waits %0d cycles and ends at edge %0d (edge 0 issues write 1)",
                 faults.size() == 0 ? "pass" : "FAIL", setting, (results[0].data_end_ps - origin_ps) / FABRIC_PERIOD_PS,
                 results[1].waits, (results[1].data_end_ps - origin_ps) / FABRIC_PERIOD_PS);
        foreach (faults[index]) begin
          $display("FAIL  %s, no reset: %s", setting, faults[index]);
        end
        error_count += faults.size();
        if (faults.size() != 0) begin
          continue;
        end

        // the fall swept from the edge that issues write 1 to one cycle past the end of write 2
        points = 0;
        for (longint offset = GRID_PS; offset < sweep_end_ps; offset += STEP_PS) begin
          cycle = int'(offset / FABRIC_PERIOD_PS);
          run_point(phase, 1, offset, faults, stages, origin_ps, order);
          if (point_count[phase][delay_set][cycle] == 0) begin
            cycle_names[phase][delay_set][cycle] = $sformatf("write 1 %s, write 2 %s", stage_name(stages[0]),
                                                             stage_name(stages[1]));
          end
          point_count[phase][delay_set][cycle]++;
          order_count[phase][delay_set][order < -1 || order > 1 ? 3 : order + 1]++;
          points++;
          if (faults.size() != 0) begin
            before_edge_ps = FABRIC_PERIOD_PS - offset % FABRIC_PERIOD_PS;
            point_failures[phase][delay_set][cycle]++;
            error_count += faults.size();
            foreach (faults[index]) begin
              $display("FAIL  %s, fall %0d ps before edge %0d: %s", setting, before_edge_ps, cycle + 1,
                       faults[index]);
            end
          end
        end

        for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
          if (point_count[phase][delay_set][cycle] != 0) begin
            $display("%s  %s, fall before edge %0d (%s): %0d points, %0d failing",
                     point_failures[phase][delay_set][cycle] == 0 ? "pass" : "FAIL", setting, cycle + 1,
                     cycle_names[phase][delay_set][cycle], point_count[phase][delay_set][cycle],
                     point_failures[phase][delay_set][cycle]);
          end
        end
        $display("%s: %0d points, the crossing's fabric end took the reset one edge before the port's register at %0d, at the same edge at %0d, one edge after at %0d, otherwise at %0d",
                 setting, points, order_count[phase][delay_set][0], order_count[phase][delay_set][1],
                 order_count[phase][delay_set][2], order_count[phase][delay_set][3]);
      end
    end

    if (error_count == 0) begin
      $display("CONFIG RESET PASS");
      $finish;
    end
    else begin
      $display("CONFIG RESET FAIL (%0d errors)", error_count);
      $fatal(1, "config reset check failed");
    end
  end

endmodule

module l1d_transport_delay (
  input  logic source,
  output logic branch
);

  realtime delay = 0.0;
  longint  source_change_ps;
  longint  branch_change_ps;

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // every change is carried, however close the next one follows
  initial branch = source;

  always @(source) begin
    fork
      automatic logic level = source;
      begin
        #(delay) branch = level;
      end
    join_none
  end

  always @(posedge source or negedge source) source_change_ps = now_ps();
  always @(posedge branch or negedge branch) branch_change_ps = now_ps();

endmodule
