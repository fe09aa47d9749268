module l1d_ahb_port #(
  parameter int LINE_BUFFERS = 6
) (
  input  logic        fabric_clk,
  input  logic        fabric_rst_sync_n,
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  output logic        log_rd_en,
  input  logic [31:0] log_rd_data,
  input  logic        log_empty,
  input  logic        log_overflow,
  output logic        config_write_valid,
  output logic [1:0]  config_write_data,
  input  logic        config_busy,
  input  logic        core_in_reset,
  output logic        core_reset_seen
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND,
    PHASE_CONFIG_WAIT
  } phase_t;

  typedef enum logic [2:0] {
    REGISTER_ID,
    REGISTER_CONFIG,
    REGISTER_STATUS,
    REGISTER_LOG,
    REGISTER_IRQ_ENABLE,
    REGISTER_NONE
  } register_t;

  localparam logic [31:0] ID_VALUE = 32'h4D4C_1D00 + 32'(LINE_BUFFERS);

  phase_t    phase_q;
  register_t data_register_q;
  logic      data_write_q;
  logic      data_phase_q;
  logic [1:0] config_copy_q;
  logic      overflow_q;
  logic      irq_enable_q;
  logic      irq_q;

  register_t address_register;
  logic      transfer;
  logic      address_error;
  logic      config_write;
  logic      config_done;
  logic      write_done;
  logic      core_side_clear;
  logic      address_sample;
  logic      read_accept;
  logic      irq_enable_next;
  logic [1:0] config_copy_next;
  logic      overflow_next;
  logic [31:0] read_value;
  logic [31:0] hrdata_q;

  // The core's reset arrives asserted at once, at any time in the cycle. This register alone samples it, and the
  // fabric end of the crossings clears one edge after it, so the two never take the reset in the other order. In
  // fabric reset it reads as asserted.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= core_in_reset;
    end
  end

  // address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_comb begin
    case (ahb_haddr[11:2])
      10'h000: address_register = REGISTER_ID;
      10'h001: address_register = REGISTER_CONFIG;
      10'h002: address_register = REGISTER_STATUS;
      10'h003: address_register = REGISTER_LOG;
      10'h004: address_register = REGISTER_IRQ_ENABLE;
      default: address_register = REGISTER_NONE;
    endcase
  end

  // core-side registers are refused while the core is in reset
  assign address_error = ahb_hsize != 3'b010 || ((address_register == REGISTER_CONFIG || address_register == REGISTER_LOG) && core_reset_seen);
  assign config_write = ahb_hwrite && address_register == REGISTER_CONFIG;

  // data phase
  assign config_done = phase_q == PHASE_CONFIG_WAIT && !config_busy && !core_reset_seen;
  assign write_done = phase_q == PHASE_IDLE && data_phase_q && data_write_q;
  assign address_sample = phase_q != PHASE_ERROR_FIRST && !(phase_q == PHASE_CONFIG_WAIT && core_reset_seen) && (phase_q != PHASE_CONFIG_WAIT || config_done);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      phase_q <= PHASE_IDLE;
      data_phase_q <= 1'b0;
      data_write_q <= 1'b0;
      data_register_q <= REGISTER_NONE;
    end else if (phase_q == PHASE_ERROR_FIRST) begin
      phase_q <= PHASE_ERROR_SECOND;
    end else if (phase_q == PHASE_CONFIG_WAIT && core_reset_seen) begin
      phase_q <= PHASE_ERROR_SECOND;
    end else if (address_sample) begin
      data_phase_q <= transfer && !address_error && !config_write;
      data_write_q <= ahb_hwrite;
      data_register_q <= address_register;
      if (transfer && address_error) begin
        phase_q <= PHASE_ERROR_FIRST;
      end else if (transfer && config_write) begin
        phase_q <= PHASE_CONFIG_WAIT;
      end else begin
        phase_q <= PHASE_IDLE;
      end
    end
  end

  // response, high ready throughout the fabric reset
  assign ahb_hreadyout = !fabric_rst_sync_n || phase_q == PHASE_IDLE || phase_q == PHASE_ERROR_SECOND || config_done;
  assign ahb_hresp = fabric_rst_sync_n && (phase_q == PHASE_ERROR_FIRST || phase_q == PHASE_ERROR_SECOND || (phase_q == PHASE_CONFIG_WAIT && core_reset_seen));

  // read data, registered at the end of the address phase so that the port starts from a flop;
  // values written in the data phase of the transfer before are forwarded
  assign read_accept = transfer && !address_error && !ahb_hwrite;
  assign irq_enable_next = (write_done && data_register_q == REGISTER_IRQ_ENABLE) ? ahb_hwdata[0] : irq_enable_q;
  assign config_copy_next = config_done ? ahb_hwdata[1:0] : config_copy_q;
  assign overflow_next = overflow_q && !(write_done && data_register_q == REGISTER_STATUS && ahb_hwdata[1]);

  always_comb begin
    read_value = '0;
    case (address_register)
      REGISTER_ID: read_value = ID_VALUE;
      REGISTER_CONFIG: read_value = {30'd0, config_copy_next};
      REGISTER_STATUS: read_value = {29'd0, core_reset_seen, overflow_next || log_overflow, !log_empty};
      REGISTER_LOG: read_value = log_empty ? 32'd0 : log_rd_data;
      REGISTER_IRQ_ENABLE: read_value = {31'd0, irq_enable_next};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      hrdata_q <= '0;
    end else if (address_sample) begin
      hrdata_q <= read_accept ? read_value : 32'd0;
    end
  end

  assign ahb_hrdata = hrdata_q;

  // log pop
  assign log_rd_en = address_sample && read_accept && address_register == REGISTER_LOG && !log_empty;

  // configuration write through the handshake
  assign config_write_valid = config_done;
  assign config_write_data = ahb_hwdata[1:0];

  // the copy and the overflow flag describe core-side state, so either reset clears them
  assign core_side_clear = !fabric_rst_sync_n || core_reset_seen;

  always_ff @(posedge fabric_clk) begin
    if (core_side_clear) begin
      config_copy_q <= 2'b11;
    end else if (config_done) begin
      config_copy_q <= ahb_hwdata[1:0];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (core_side_clear) begin
      overflow_q <= 1'b0;
    end else if (log_overflow) begin
      overflow_q <= 1'b1;
    end else if (write_done && data_register_q == REGISTER_STATUS && ahb_hwdata[1]) begin
      overflow_q <= 1'b0;
    end
  end

  // interrupt
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      irq_enable_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      if (write_done && data_register_q == REGISTER_IRQ_ENABLE) begin
        irq_enable_q <= ahb_hwdata[0];
      end
      irq_q <= irq_enable_q && !log_empty;
    end
  end

  assign ahb_irq = irq_q;

endmodule
