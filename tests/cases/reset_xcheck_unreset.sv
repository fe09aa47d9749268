// every control output is reset except l2_req_valid, whose miss flag has no reset and holds x until a request
module maluku_l1d (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        lsu_req_valid,
  input  logic        l2_req_ready,
  output logic        lsu_req_ready,
  output logic        lsu_resp_valid,
  output logic        lsu_resp_hit,
  output logic        lsu_resp_violation,
  output logic [63:0] version_free,
  output logic        version_violation_valid,
  output logic        l2_req_valid,
  output logic        l2_wb_valid,
  output logic        l2_wb_last,
  output logic        l2_fill_ready,
  output logic        l2_probe_ready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  output logic [8:0]  scan_out
);

  logic miss_pending;
  logic [7:0] core_scan_out;
  logic fabric_scan_out;

  // core_clk outputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lsu_req_ready <= 1'b0;
      lsu_resp_valid <= 1'b0;
      lsu_resp_hit <= 1'b0;
      lsu_resp_violation <= 1'b0;
      version_free <= '1;
      version_violation_valid <= 1'b0;
      l2_wb_valid <= 1'b0;
      l2_wb_last <= 1'b0;
      l2_fill_ready <= 1'b0;
      l2_probe_ready <= 1'b0;
      core_scan_out <= '0;
    end else begin
      lsu_req_ready <= 1'b1;
      lsu_resp_valid <= lsu_req_valid;
      l2_fill_ready <= 1'b1;
      l2_probe_ready <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    miss_pending <= (miss_pending && !l2_req_ready) || lsu_req_valid;
  end

  assign l2_req_valid = miss_pending;

  // fabric_clk outputs
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_irq <= 1'b0;
      fabric_scan_out <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
    end
  end

  assign scan_out = {fabric_scan_out, core_scan_out};

endmodule
