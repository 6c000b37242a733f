`timescale 1ns/1ps
module rbt_axil_agent
  import rbt_ref_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_h_out,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [11:0] axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [11:0] axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  input  logic        axil_irq,
  input  logic        host_up
);

  bit h_rose;

  // write engine
  bit w_active;
  axreq_t w_req;
  int aw_delay;
  int w_delay;
  int b_delay;
  bit awvalid;
  bit wvalid;
  bit bready;
  bit aw_done;
  bit w_done;
  bit b_seen;
  logic [1:0] b_seen_resp;

  // read engine
  bit r_active;
  axreq_t r_req;
  int ar_delay;
  int r_delay;
  bit arvalid;
  bit rready;
  bit ar_done;
  bit r_seen;
  logic [31:0] r_seen_data;
  logic [1:0] r_seen_resp;

  logic s_awready;
  logic s_wready;
  logic s_bvalid;
  logic [1:0] s_bresp;
  logic s_arready;
  logic s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;
  logic s_up;

  initial begin
    h_rose = 0;
    w_active = 0;
    r_active = 0;
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_seen = 0;
    r_seen = 0;
    aw_delay = 0;
    w_delay = 0;
    b_delay = 0;
    ar_delay = 0;
    r_delay = 0;
    b_seen_resp = 0;
    r_seen_data = 0;
    r_seen_resp = 0;
    s_awready = 0;
    s_wready = 0;
    s_bvalid = 0;
    s_bresp = 0;
    s_arready = 0;
    s_rvalid = 0;
    s_rdata = 0;
    s_rresp = 0;
    s_up = 0;
    axil_awvalid = 0;
    axil_awaddr = 0;
    axil_wvalid = 0;
    axil_wdata = 0;
    axil_wstrb = 0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = 0;
    axil_rready = 0;
  end

  always @(posedge clk_h_out) h_rose = 1;

  function automatic void write_lost();
    ax_done[w_req.id] = 1;
    ax_lost[w_req.id] = 1;
    w_active = 0;
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    b_seen = 0;
  endfunction

  function automatic void read_lost();
    ax_done[r_req.id] = 1;
    ax_lost[r_req.id] = 1;
    r_active = 0;
    arvalid = 0;
    rready = 0;
    r_seen = 0;
  endfunction

  always @(negedge clk_core) begin
    bit h_edge;
    bit started;
    h_edge = h_rose;
    h_rose = 0;

    if (checks_on) begin
      // RESET: handshakes done are lost, offers not yet taken stay in hold mode
      if (!s_up) begin
        if (w_active && (!ax_hold_in_reset || aw_done || w_done)) write_lost();
        if (r_active && (!ax_hold_in_reset || ar_done)) read_lost();
      end

      if (h_edge) begin
        if (s_up) begin
          // WRITE CHANNELS
          if (s_bvalid && !(w_active && aw_done && w_done)) fail("axil_bvalid without a write whose address and data were taken");
          if (b_seen && !s_bvalid) fail("axil_bvalid fell before axil_bready");
          if (b_seen && s_bvalid && s_bresp != b_seen_resp) fail("axil_bresp changed while axil_bvalid waited");
          if (w_active) begin
            if (awvalid && s_awready) begin
              aw_done = 1;
              awvalid = 0;
            end
            if (wvalid && s_wready) begin
              w_done = 1;
              wvalid = 0;
            end
            if (b_seen || s_bvalid) begin
              if (bready && s_bvalid) begin
                if (s_bresp != 2'b00) fail($sformatf("write to %03h answered with bresp %0d", w_req.addr, s_bresp));
                ax_done[w_req.id] = 1;
                w_active = 0;
                bready = 0;
                b_seen = 0;
              end else begin
                b_seen = s_bvalid;
                b_seen_resp = s_bresp;
              end
            end
          end

          // READ CHANNELS
          if (s_rvalid && !(r_active && ar_done)) fail("axil_rvalid without a read whose address was taken");
          if (r_seen && !s_rvalid) fail("axil_rvalid fell before axil_rready");
          if (r_seen && s_rvalid && (s_rdata != r_seen_data || s_rresp != r_seen_resp))
            fail("axil_rdata or axil_rresp changed while axil_rvalid waited");
          if (r_active) begin
            if (arvalid && s_arready) begin
              ar_done = 1;
              arvalid = 0;
            end
            if (r_seen || s_rvalid) begin
              if (rready && s_rvalid) begin
                if (s_rresp != 2'b00) fail($sformatf("read of %03h answered with rresp %0d", r_req.addr, s_rresp));
                ax_rdata[r_req.id] = s_rdata;
                ax_done[r_req.id] = 1;
                r_active = 0;
                rready = 0;
                r_seen = 0;
              end else begin
                r_seen = s_rvalid;
                r_seen_data = s_rdata;
                r_seen_resp = s_rresp;
              end
            end
          end

          // DELAYS
          if (w_active) begin
            if (!aw_done && !awvalid) begin
              if (aw_delay == 0) awvalid = 1;
              else aw_delay--;
            end
            if (!w_done && !wvalid) begin
              if (w_delay == 0) wvalid = 1;
              else w_delay--;
            end
            if (aw_done && w_done && !bready) begin
              if (b_delay == 0) bready = 1;
              else b_delay--;
            end
          end
          if (r_active) begin
            if (!ar_done && !arvalid) begin
              if (ar_delay == 0) arvalid = 1;
              else ar_delay--;
            end
            if (ar_done && !rready) begin
              if (r_delay == 0) rready = 1;
              else r_delay--;
            end
          end
        end
      end

      // NEW TRANSACTIONS
      if ((h_edge && s_up) || (ax_hold_in_reset && !s_up)) begin
        if (!w_active && axw_q.size() > 0) begin
          w_req = axw_q.pop_front();
          w_active = 1;
          aw_done = 0;
          w_done = 0;
          b_seen = 0;
          aw_delay = ax_hold_in_reset ? 0 : range(0, ax_stall);
          w_delay = ax_hold_in_reset ? 0 : range(0, ax_stall);
          b_delay = ax_hold_in_reset ? 0 : range(0, ax_stall);
          awvalid = aw_delay == 0;
          wvalid = w_delay == 0;
          bready = ax_hold_in_reset;
        end
        if (!r_active && axr_q.size() > 0) begin
          r_req = axr_q.pop_front();
          r_active = 1;
          ar_done = 0;
          r_seen = 0;
          ar_delay = ax_hold_in_reset ? 0 : range(0, ax_stall);
          r_delay = ax_hold_in_reset ? 0 : range(0, ax_stall);
          arvalid = ar_delay == 0;
          rready = ax_hold_in_reset;
        end
      end
    end

    axil_awvalid <= awvalid;
    axil_awaddr <= w_active ? w_req.addr : 12'h0;
    axil_wvalid <= wvalid;
    axil_wdata <= w_active ? w_req.data : 32'h0;
    axil_wstrb <= w_active ? w_req.strb : 4'h0;
    axil_bready <= bready;
    axil_arvalid <= arvalid;
    axil_araddr <= r_active ? r_req.addr : 12'h0;
    axil_rready <= rready;

    #0.001;
    s_awready = axil_awready;
    s_wready = axil_wready;
    s_bvalid = axil_bvalid;
    s_bresp = axil_bresp;
    s_arready = axil_arready;
    s_rvalid = axil_rvalid;
    s_rdata = axil_rdata;
    s_rresp = axil_rresp;
    s_up = host_up;
    axil_irq_now = axil_irq;
  end

endmodule
