// ==============================================================================
// xprop_tb.sv : unknown control outputs after reset, four-state
// ==============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real HALF_PERIOD = 6.33;
  localparam int  SQ_PTR_W    = 6;
  localparam int  LQ_PTR_W    = 7;
  localparam int  IDLE_CYCLES = 300;
  localparam int  TIMEOUT     = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // reg_clk rises with every other rising edge of clk
  initial begin
    forever begin
      #(HALF_PERIOD) clk = 1'b1;
      reg_clk = ~reg_clk;
      #(HALF_PERIOD) clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------------

  logic                disp_valid = 1'b0;
  logic [1:0]          disp_loads = '0;
  logic                disp_store = 1'b0;
  logic                disp_ready;
  logic [LQ_PTR_W-1:0] disp_lq_tail;
  logic [SQ_PTR_W-1:0] disp_sq_tail;
  logic                sta_valid = 1'b0;
  logic                sta_ready;
  logic [SQ_PTR_W-1:0] sta_sq_index = '0;
  logic [39:3]         sta_addr = '0;
  logic [7:0]          sta_mask = '0;
  logic                std_valid = 1'b0;
  logic                std_ready;
  logic [SQ_PTR_W-1:0] std_sq_index = '0;
  logic [63:0]         std_data = '0;
  logic [1:0]          ld_valid = '0;
  logic [1:0]          ld_ready;
  logic [LQ_PTR_W-1:0] ld_lq_index [2];
  logic [39:3]         ld_addr [2];
  logic [7:0]          ld_mask [2];
  logic [SQ_PTR_W-1:0] ld_sq_tail [2];
  logic [1:0]          cmp_valid;
  logic [1:0]          cmp_ready = 2'b11;
  logic [2:0]          cmp_status [2];
  logic [1:0]          dc_valid = '0;
  logic [1:0]          dc_ready;
  logic [1:0]          dc_hit = '0;
  logic [63:0]         dc_data [2];
  logic                viol_valid;
  logic                viol_ready = 1'b1;
  logic                cmt_valid = 1'b0;
  logic                cmt_ready;
  logic                cmt_store_ready;
  logic [1:0]          cmt_loads = '0;
  logic                cmt_store = 1'b0;
  logic                flush_valid = 1'b0;
  logic                flush_ready;
  logic                drn_valid;
  logic                drn_ready = 1'b1;
  logic                axil_awvalid = 1'b0;
  logic                axil_awready;
  logic [7:0]          axil_awaddr = '0;
  logic                axil_wvalid = 1'b0;
  logic                axil_wready;
  logic [31:0]         axil_wdata = '0;
  logic                axil_bvalid;
  logic                axil_arvalid = 1'b0;
  logic                axil_arready;
  logic [7:0]          axil_araddr = '0;
  logic                axil_rvalid;
  logic [31:0]         axil_rdata;
  logic                reg_irq;
  logic [7:0]          scan_out;

  initial begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      ld_lq_index[pipe] = '0;
      ld_addr[pipe]     = '0;
      ld_mask[pipe]     = '0;
      ld_sq_tail[pipe]  = '0;
      dc_data[pipe]     = '0;
    end
  end

  lsq dut (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (1'b0),
    .scan_enable     (1'b0),
    .scan_in_0       (1'b0),
    .scan_in_1       (1'b0),
    .scan_in_2       (1'b0),
    .scan_in_3       (1'b0),
    .scan_in_4       (1'b0),
    .scan_in_5       (1'b0),
    .scan_in_6       (1'b0),
    .scan_in_7       (1'b0),
    .scan_out_0      (scan_out[0]),
    .scan_out_1      (scan_out[1]),
    .scan_out_2      (scan_out[2]),
    .scan_out_3      (scan_out[3]),
    .scan_out_4      (scan_out[4]),
    .scan_out_5      (scan_out[5]),
    .scan_out_6      (scan_out[6]),
    .scan_out_7      (scan_out[7]),
    .disp_valid      (disp_valid),
    .disp_loads      (disp_loads),
    .disp_store      (disp_store),
    .disp_ready      (disp_ready),
    .disp_lq_tail    (disp_lq_tail),
    .disp_sq_tail    (disp_sq_tail),
    .sta_valid       (sta_valid),
    .sta_ready       (sta_ready),
    .sta_sq_index    (sta_sq_index),
    .sta_addr        (sta_addr),
    .sta_mask        (sta_mask),
    .std_valid       (std_valid),
    .std_ready       (std_ready),
    .std_sq_index    (std_sq_index),
    .std_data        (std_data),
    .ld0_valid       (ld_valid[0]),
    .ld0_ready       (ld_ready[0]),
    .ld0_lq_index    (ld_lq_index[0]),
    .ld0_addr        (ld_addr[0]),
    .ld0_mask        (ld_mask[0]),
    .ld0_sq_tail     (ld_sq_tail[0]),
    .cmp0_valid      (cmp_valid[0]),
    .cmp0_ready      (cmp_ready[0]),
    .cmp0_lq_index   (),
    .cmp0_status     (cmp_status[0]),
    .cmp0_sq_index   (),
    .cmp0_data       (),
    .dc0_valid       (dc_valid[0]),
    .dc0_ready       (dc_ready[0]),
    .dc0_hit         (dc_hit[0]),
    .dc0_data        (dc_data[0]),
    .ld1_valid       (ld_valid[1]),
    .ld1_ready       (ld_ready[1]),
    .ld1_lq_index    (ld_lq_index[1]),
    .ld1_addr        (ld_addr[1]),
    .ld1_mask        (ld_mask[1]),
    .ld1_sq_tail     (ld_sq_tail[1]),
    .cmp1_valid      (cmp_valid[1]),
    .cmp1_ready      (cmp_ready[1]),
    .cmp1_lq_index   (),
    .cmp1_status     (cmp_status[1]),
    .cmp1_sq_index   (),
    .cmp1_data       (),
    .dc1_valid       (dc_valid[1]),
    .dc1_ready       (dc_ready[1]),
    .dc1_hit         (dc_hit[1]),
    .dc1_data        (dc_data[1]),
    .viol_valid      (viol_valid),
    .viol_ready      (viol_ready),
    .viol_lq_index   (),
    .viol_sq_tail    (),
    .cmt_valid       (cmt_valid),
    .cmt_ready       (cmt_ready),
    .cmt_store_ready (cmt_store_ready),
    .cmt_loads       (cmt_loads),
    .cmt_store       (cmt_store),
    .flush_valid     (flush_valid),
    .flush_ready     (flush_ready),
    .flush_lq_index  ('0),
    .flush_sq_index  ('0),
    .drn_valid       (drn_valid),
    .drn_ready       (drn_ready),
    .drn_addr        (),
    .drn_mask        (),
    .drn_data        (),
    .drn_error       (),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (4'hf),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (1'b1),
    .axil_bresp      (),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (1'b1),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (),
    .reg_irq         (reg_irq)
  );

  // ----------------------------------------------------------------------------
  // Unknown outputs
  // ----------------------------------------------------------------------------

  // A domain is in reset from the second rising edge at which its pin is low
  int  core_low_edges = 0;
  int  reg_low_edges = 0;
  bit  core_armed = 1'b0;
  bit  reg_armed = 1'b0;
  int  core_checks = 0;
  int  reg_checks = 0;
  int  unknown = 0;

  always @(posedge clk) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= 2) core_armed = 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_low_edges = reg_rst_n ? 0 : reg_low_edges + 1;
    if (reg_low_edges >= 2) reg_armed = 1'b1;
  end

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $display("xprop_tb: %0.2f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_checks++;
      expect_known("disp_ready", disp_ready);
      expect_known("sta_ready", sta_ready);
      expect_known("std_ready", std_ready);
      expect_known("ld0_ready", ld_ready[0]);
      expect_known("ld1_ready", ld_ready[1]);
      expect_known("cmp0_valid", cmp_valid[0]);
      expect_known("cmp1_valid", cmp_valid[1]);
      expect_known("dc0_ready", dc_ready[0]);
      expect_known("dc1_ready", dc_ready[1]);
      expect_known("viol_valid", viol_valid);
      expect_known("cmt_ready", cmt_ready);
      expect_known("cmt_store_ready", cmt_store_ready);
      expect_known("flush_ready", flush_ready);
      expect_known("drn_valid", drn_valid);
      for (int chain = 0; chain < 8; chain++) begin
        expect_known($sformatf("scan_out_%0d", chain), scan_out[chain]);
      end
    end
    if (reg_armed) begin
      reg_checks++;
      expect_known("axil_awready", axil_awready);
      expect_known("axil_wready", axil_wready);
      expect_known("axil_bvalid", axil_bvalid);
      expect_known("axil_arready", axil_arready);
      expect_known("axil_rvalid", axil_rvalid);
      expect_known("reg_irq", reg_irq);
    end
  end

  // ----------------------------------------------------------------------------
  // Transfers
  // ----------------------------------------------------------------------------

  int transfers = 0;
  int timeouts = 0;

  typedef enum int {
    DISP,
    STA,
    STD,
    LD0,
    LD1,
    CMT,
    AXIL_AW,
    AXIL_W,
    AXIL_AR
  } link_t;

  function automatic logic ready_of(input link_t link);
    case (link)
      DISP:    return disp_ready;
      STA:     return sta_ready;
      STD:     return std_ready;
      LD0:     return ld_ready[0];
      LD1:     return ld_ready[1];
      CMT:     return cmt_ready & (~cmt_store | cmt_store_ready);
      AXIL_AW: return axil_awready;
      AXIL_W:  return axil_wready;
      AXIL_AR: return axil_arready;
      default: return 1'bx;
    endcase
  endfunction

  // Ready is registered, so its value before the edge decides the handshake
  task automatic link_edge(input link_t link);
    if (link == AXIL_AW || link == AXIL_W || link == AXIL_AR) @(posedge reg_clk);
    else                                                      @(posedge clk);
  endtask

  task automatic wait_for(input link_t link);
    int waited;
    waited = 0;
    link_edge(link);
    while (ready_of(link) !== 1'b1 && waited < TIMEOUT) begin
      waited++;
      link_edge(link);
    end
    if (ready_of(link) === 1'b1) begin
      transfers++;
    end else begin
      timeouts++;
      $display("xprop_tb: %0.2f ns: no handshake on %s", $realtime, link.name());
    end
    @(negedge clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic load(input int pipe, input logic [LQ_PTR_W-1:0] index, input logic [39:3] address,
                      input logic [7:0] mask, input logic [SQ_PTR_W-1:0] sq_tail);
    ld_valid[pipe]    = 1'b1;
    ld_lq_index[pipe] = index;
    ld_addr[pipe]     = address;
    ld_mask[pipe]     = mask;
    ld_sq_tail[pipe]  = sq_tail;
    wait_for(pipe == 0 ? LD0 : LD1);
    ld_valid[pipe] = 1'b0;

    // The cache answers in L3
    @(negedge clk);
    dc_valid[pipe] = 1'b1;
    dc_hit[pipe]   = 1'b1;
    dc_data[pipe]  = 64'h5555_aaaa_3333_cccc;
    @(negedge clk);
    dc_valid[pipe] = 1'b0;
    dc_hit[pipe]   = 1'b0;
  endtask

  // Transfers that the block offers
  int completions = 0;
  int drains = 0;
  int responses = 0;

  always @(posedge clk) begin
    completions += int'(cmp_valid[0] === 1'b1) + int'(cmp_valid[1] === 1'b1);
    drains      += int'(drn_valid === 1'b1);
  end

  always @(posedge reg_clk) begin
    responses += int'(axil_bvalid === 1'b1) + int'(axil_rvalid === 1'b1);
  end

  logic [LQ_PTR_W-1:0] lq_index;
  logic [SQ_PTR_W-1:0] sq_index;

  initial begin
    // Both resets from the start, released after 10 clk cycles
    core_cycles(10);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    core_cycles(IDLE_CYCLES);

    // One store and two loads
    disp_valid = 1'b1;
    disp_loads = 2'd2;
    disp_store = 1'b1;
    lq_index   = disp_lq_tail;
    sq_index   = disp_sq_tail;
    wait_for(DISP);
    disp_valid = 1'b0;

    sta_valid    = 1'b1;
    sta_sq_index = sq_index;
    sta_addr     = 37'h100;
    sta_mask     = 8'hff;
    wait_for(STA);
    sta_valid = 1'b0;

    std_valid    = 1'b1;
    std_sq_index = sq_index;
    std_data     = 64'h0123_4567_89ab_cdef;
    wait_for(STD);
    std_valid = 1'b0;
    core_cycles(8);

    // A forward on pipe 0, a cache read on pipe 1
    load(0, lq_index, 37'h100, 8'h0f, sq_index + 1'b1);
    load(1, lq_index + 1'b1, 37'h200, 8'hff, sq_index + 1'b1);
    core_cycles(12);

    // Both loads and the store retire
    cmt_valid = 1'b1;
    cmt_loads = 2'd2;
    cmt_store = 1'b1;
    wait_for(CMT);
    cmt_valid = 1'b0;

    // Register write and read
    axil_awvalid = 1'b1;
    axil_awaddr  = 8'h08;
    axil_wvalid  = 1'b1;
    axil_wdata   = 32'h3;
    fork
      begin wait_for(AXIL_AW); axil_awvalid = 1'b0; end
      begin wait_for(AXIL_W); axil_wvalid = 1'b0; end
    join
    axil_arvalid = 1'b1;
    axil_araddr  = 8'h00;
    wait_for(AXIL_AR);
    axil_arvalid = 1'b0;
    core_cycles(IDLE_CYCLES);

    // Core reset alone, then register reset alone, at their minimum lengths
    rst_n = 1'b0;
    core_cycles(8);
    rst_n = 1'b1;
    core_cycles(20);
    reg_rst_n = 1'b0;
    core_cycles(8);
    reg_rst_n = 1'b1;
    core_cycles(IDLE_CYCLES);

    $display("FIGURE xprop_core_cycles %0d", core_checks);
    $display("FIGURE xprop_reg_cycles %0d", reg_checks);
    $display("FIGURE xprop_transfers %0d", transfers + completions + drains + responses);
    $display("FIGURE xprop_unknown_outputs %0d", unknown);
    if (completions != 2 || drains != 1 || responses != 2) begin
      $display("xprop_tb: %0d completions, %0d drains and %0d register responses, 2, 1 and 2 expected",
               completions, drains, responses);
      timeouts++;
    end
    if (unknown != 0) begin
      $display("xprop_tb: %0d unknown control output samples after reset", unknown);
    end
    if (unknown == 0 && timeouts == 0 && core_checks > 0 && reg_checks > 0) begin
      $display("xprop_tb: PASS");
    end else begin
      $display("xprop_tb: FAIL");
    end
    $finish;
  end

endmodule
