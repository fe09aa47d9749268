module mutant98_check
  import l1d_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           lsu_req_valid,
  input  logic [39:0]    lsu_req_addr,
  input  logic [5:0]     lsu_req_version,
  input  logic           lsu_req_store,
  input  logic [127:0]   lsu_req_wdata,
  input  logic [15:0]    lsu_req_mask,
  input  logic           version_start_valid,
  input  logic [5:0]     version_start_id,
  input  logic           version_commit_valid,
  input  logic [5:0]     version_commit_id,
  input  logic           version_squash_valid,
  input  logic [5:0]     version_squash_id,
  input  logic           l2_req_ready,
  input  logic           l2_wb_ready,
  input  logic           l2_fill_valid,
  input  logic [127:0]   l2_fill_data,
  input  logic [2:0]     l2_fill_id,
  input  logic           l2_fill_last,
  input  logic           l2_fill_exclusive,
  input  logic           l2_probe_valid,
  input  logic [33:0]    l2_probe_addr,
  input  logic           l2_probe_invalidate,
  input  logic           fabric_rst_n,
  input  logic           ahb_hsel,
  input  logic [31:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [8:0]     scan_in
);

  logic         lsu_req_ready;
  logic         lsu_resp_valid;
  logic [127:0] lsu_resp_data;
  logic         lsu_resp_hit;
  logic         lsu_resp_violation;
  logic [63:0]  version_free;
  logic         version_violation_valid;
  logic [5:0]   version_violation_id;
  logic         l2_req_valid;
  logic [33:0]  l2_req_addr;
  logic [1:0]   l2_req_op;
  logic [2:0]   l2_req_id;
  logic         l2_wb_valid;
  logic [1:0]   l2_wb_op;
  logic [2:0]   l2_wb_id;
  logic [127:0] l2_wb_data;
  logic         l2_wb_last;
  logic         l2_fill_ready;
  logic         l2_probe_ready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [8:0]   scan_out;

  // the fabric side is cut from the model, so its clock only has to exist
  logic         fabric_clk;

  assign fabric_clk = core_clk;

  maluku_l1d dut (.*);

  // one reset at the start, scan off
  logic [1:0]   start_count;

  initial start_count = '0;

  always_ff @(posedge core_clk) begin
    if (start_count != 2'd3) begin
      start_count <= start_count + 2'd1;
    end
  end

  always_comb begin
    assume (core_rst_n == (start_count == 2'd3));
    assume (fabric_rst_n == (start_count == 2'd3));
    assume (!scan_en && !scan_mode);
  end

  // an accepted access belongs to an active version or to one whose start is registered
  always_comb begin
    if (lsu_req_valid && lsu_req_ready) begin
      assume (dut.u_version_table.active_q[lsu_req_version] || dut.u_version_table.start_hit[lsu_req_version]);
    end
  end

  // the mutant's owners, written at every edge into the entry that alloc_entry names
  // The mutant differs from the RTL only in these owners and in the release block that they feed, so the two
  // designs stay alike until their release decisions first differ, and that decision is the property.
  logic [l1d_pkg::ALLOC_ENTRIES-1:0][5:0] owner_mutant;

  always_ff @(posedge core_clk) begin
    if (!dut.core_rst_sync_n) begin
      owner_mutant <= '0;
    end else begin
      owner_mutant[dut.u_lookup.alloc_entry] <= dut.u_lookup.s2_version;
    end
  end

  logic [63:0]  access_bits;
  logic [63:0]  owner_bits;
  logic [63:0]  owner_bits_mutant;

  always_comb begin
    access_bits = '0;
    owner_bits = '0;
    owner_bits_mutant = '0;
    if (dut.u_lookup.s1_lsu) access_bits[dut.u_lookup.s1_version] = 1'b1;
    if (dut.u_lookup.s2_valid && !dut.u_lookup.s2_engine) access_bits[dut.u_lookup.s2_version] = 1'b1;
    if (dut.u_lookup.s3_valid && !dut.u_lookup.s3_engine) access_bits[dut.u_lookup.s3_version] = 1'b1;
    for (int e = 0; e < l1d_pkg::ALLOC_ENTRIES; e++) begin
      if (dut.u_lookup.pa_valid[e]) begin
        owner_bits[dut.u_lookup.pa_owner[e]] = 1'b1;
        owner_bits_mutant[owner_mutant[e]] = 1'b1;
      end
    end
  end

  // the release decision that the mutant would take
  logic [63:0]  release_block_mutant_q;
  logic         release_ok_mutant;

  always_ff @(posedge core_clk) begin
    if (!dut.core_rst_sync_n) begin
      release_block_mutant_q <= '1;
    end else begin
      release_block_mutant_q <= access_bits | owner_bits_mutant | dut.queue_versions;
    end
  end

  assign release_ok_mutant = |(dut.u_version_table.tail_onehot_q & dut.u_version_table.retired
                               & dut.u_version_table.swept_q & ~release_block_mutant_q);

  // checked from the first edge in reset on, since the power-up state of the mutant's registers is not modelled
  always_comb begin
    if (start_count != 2'd0) begin
      assert (dut.pipeline_versions == (access_bits | owner_bits));
      assert (release_ok_mutant == dut.u_version_table.release_ok);
    end
  end

endmodule
