`timescale 1ns/1ps
module rbt_tb_monitor
  import rbt_ref_pkg::*;
(
  input  logic clk_core,
  input  logic clk_h_out,
  input  logic clk_q_out,
  input  logic rst_core_n,
  input  logic rst_h_n,
  input  logic rst_q_n,
  input  logic rx_ready,
  input  logic host_valid,
  input  logic host_up,
  input  logic ats_req_valid,
  input  logic ats_rsp_ready,
  input  logic ats_up,
  input  logic axil_awready,
  input  logic axil_wready,
  input  logic axil_arready,
  input  logic axil_bvalid,
  input  logic axil_rvalid
);

  bit h_rose;
  bit q_rose;
  longint core_fall;
  longint core_rise;
  longint h_fall;
  longint h_rise;
  longint q_fall;
  longint q_rise;
  longint last_h_edge;
  longint last_q_edge;
  longint steady_from;
  bit core_low;
  bit h_low;
  bit q_low;
  bit rx_ready_since_release;
  bit host_up_since_release;
  bit ats_up_since_release;
  bit q_reset_pending_up;
  bit ats_up_prev;
  longint h_up_due;
  longint q_up_due;

  initial begin
    h_rose = 0;
    q_rose = 0;
    core_fall = FAR;
    core_rise = FAR;
    h_fall = FAR;
    h_rise = FAR;
    q_fall = FAR;
    q_rise = FAR;
    last_h_edge = -1;
    last_q_edge = -1;
    steady_from = FAR;
    core_low = 0;
    h_low = 0;
    q_low = 0;
    rx_ready_since_release = 1;
    host_up_since_release = 1;
    ats_up_since_release = 1;
    q_reset_pending_up = 0;
    ats_up_prev = 0;
    h_up_due = FAR;
    q_up_due = FAR;
  end

  // EDGE ALIGNMENT of the forwarded clocks
  always @(posedge clk_h_out) begin
    h_rose = 1;
    if (checks_on && scan_test == 0 && ($realtime != core_rise_time || clk_core !== 1'b1))
      fail($sformatf("clk_h_out rises at %t, not at a clk_core rising edge (%t)", $realtime, core_rise_time));
  end

  always @(posedge clk_q_out) begin
    q_rose = 1;
    if (checks_on && scan_test == 0 && ($realtime != core_rise_time || clk_core !== 1'b1))
      fail($sformatf("clk_q_out rises at %t, not at a clk_core rising edge (%t)", $realtime, core_rise_time));
  end

  function automatic int rotate_mask(int mask);
    return ((mask << 1) | (mask >> 15)) & 16'hFFFF;
  endfunction

  always @(negedge clk_core) begin
    bit h_edge;
    bit q_edge;
    bit core_quiet;
    bit h_quiet;
    bit q_quiet;
    page_t keys [$];
    logic [39:0] old_ppn;
    h_edge = h_rose;
    q_edge = q_rose;
    h_rose = 0;
    q_rose = 0;

    #0.001;

    // RESET PINS at this edge
    if (!rst_core_n && !core_low) begin
      core_low = 1;
      core_fall = cyc;
      core_rise = FAR;
      gen_allowed = q_low ? 16'h0003 : 16'h0001;
      gen_current = -1;
    end
    if (rst_core_n && core_low) begin
      core_low = 0;
      core_rise = cyc;
      steady_from = cyc + 8;
      rx_ready_since_release = 0;
      host_up_since_release = 0;
      ats_up_since_release = 0;
      h_up_due = cyc + 40;
      q_up_due = cyc + 120;
      core_reset_clear();
      // the block holds no translation after a core reset, so the old ones are retired at once
      if (checks_on) remap_all_now(-2);
    end
    if (!rst_h_n && !h_low) begin
      h_low = 1;
      h_fall = cyc;
      h_rise = FAR;
      if (checks_on) begin
        mark_all_pending_cancellable();
        h_cancel_until = cyc + 10;
        e_h_resets++;
      end
    end
    if (rst_h_n && h_low) begin
      h_low = 0;
      h_rise = cyc;
      host_up_since_release = 0;
      h_up_due = cyc + 40;
    end
    if (!rst_q_n && !q_low) begin
      q_low = 1;
      q_fall = cyc;
      q_rise = FAR;
      if (checks_on && !core_low) begin
        // a q reset acts as an invalidation of every page
        mark_all_pending_cancellable();
        q_cancel_until = FAR;
        keys.delete();
        foreach (ptab[key]) keys.push_back(key);
        // The cache is emptied within a few cycles of the pin, so a write received after that must miss.
        if (q_reset_remap) begin
          foreach (keys[k]) begin
            old_ppn = ptab[keys[k]].ppn;
            remap(keys[k], -1);
            ppn_rx_limit[old_ppn] = cyc + 8;
          end
        end
        e_cancel_sources++;
        // a completion still crossing into the core may meet its entry already marked stale
        for (int k = cpl_log_edge.size() - 1; k >= 0 && cpl_log_edge[k] >= cyc - 40; k--) begin
          e_stale_max++;
          if (cpl_log_fault[k]) e_ats_faults_min--;
        end
        if (gen_current >= 0) gen_allowed = 1 << ((gen_current + 1) % 16);
        else gen_allowed = rotate_mask(gen_allowed);
        gen_current = -1;
        q_reset_pending_up = 1;
      end else if (core_low) begin
        gen_allowed = 16'h0003;
        gen_current = -1;
      end
    end
    if (rst_q_n && q_low) begin
      q_low = 0;
      q_rise = cyc;
      ats_up_since_release = 0;
      q_up_due = cyc + 120;
    end
    if (checks_on && q_reset_pending_up && ats_up && !ats_up_prev && !q_low) begin
      q_reset_pending_up = 0;
      if (fab_open || fab_last_beat == cyc)
        fail($sformatf("ats_up rose after a q reset while a started host write was still being sent (last beat so far at %0d)",
                       fab_last_beat));
      q_cancel_until = cyc + 150;
      // the controller takes an invalidation lost in the reset as done once ats_up is 1 again
      if (lost_inv_done_at_up) begin
        foreach (ppn_retired_by[ppn]) begin
          if (ppn_retired_by[ppn] >= 0 && invs[ppn_retired_by[ppn]].state == I_LOST && ppn_sop_limit[ppn] == FAR) begin
            ppn_sop_limit[ppn] = cyc;
            ppn_rx_limit[ppn] = cyc;
          end
        end
      end
    end
    if (ats_up === 1'b1 && !ats_up_prev) ats_up_rose = cyc;
    ats_up_prev = ats_up;
    if (!checks_on && core_low && cyc >= core_fall + 3) checks_on = 1;

    if (verbose && checks_on && ((cyc >= core_fall && cyc <= core_rise + 12) || (cyc >= h_fall && cyc <= h_rise + 12) ||
                                 (cyc >= q_fall && cyc <= q_rise + 12)))
      note($sformatf("pins %0d%0d%0d rx_ready %0d host_up %0d host_valid %0d axil ready %0d%0d%0d ats_up %0d req_valid %0d rsp_ready %0d clk h %0d q %0d",
                     rst_core_n, rst_h_n, rst_q_n, rx_ready, host_up, host_valid, axil_awready, axil_wready, axil_arready,
                     ats_up, ats_req_valid, ats_rsp_ready, h_edge, q_edge));

    if (checks_on) begin
      // QUIET PORTS while the logic behind them is in reset
      core_quiet = cyc >= core_fall + 7 && cyc <= core_rise + 1;
      h_quiet = (cyc >= core_fall + 7 && cyc <= core_rise + 3) || (cyc >= h_fall + 7 && cyc <= h_rise + 3);
      q_quiet = (cyc >= core_fall + 7 && cyc <= core_rise + 5) || (cyc >= q_fall + 7 && cyc <= q_rise + 5);
      if (core_quiet && rx_ready !== 1'b0) fail("rx_ready is not 0 during the core reset");
      if (h_quiet) begin
        if (host_valid !== 1'b0) fail("host_valid is not 0 while the h domain is in reset");
        if (host_up !== 1'b0) fail("host_up is not 0 while the h domain is in reset");
        if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
          fail("an AXI ready is not 0 while the h domain is in reset");
        if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) fail("an AXI valid is not 0 while the h domain is in reset");
      end
      if (q_quiet) begin
        if (ats_req_valid !== 1'b0) fail("ats_req_valid is not 0 while the q domain is in reset");
        if (ats_rsp_ready !== 1'b0) fail("ats_rsp_ready is not 0 while the q domain is in reset");
        if (ats_up !== 1'b0) fail("ats_up is not 0 while the q domain is in reset");
      end

      // RELEASE
      if (!core_low && rx_ready === 1'b1) rx_ready_since_release = 1;
      if (host_up === 1'b1) host_up_since_release = 1;
      if (ats_up === 1'b1) ats_up_since_release = 1;
      if (!core_low && !rx_ready_since_release && cyc == core_rise + 310)
        fail("rx_ready still 0 more than 300 core cycles after the core reset");
      if (!core_low && !h_low && !host_up_since_release && cyc == h_up_due)
        fail("host_up still 0 40 core cycles after the resets were released");
      // The internal invalidation of a q reset waits for hits behind a started piece and for hits whose data is still coming,
      // so the limit runs only while the fabric returns credits and no write is partly received.
      if (!ats_up_since_release && (fab_hold || fab_manual || rx_partial) && q_up_due < cyc + 120) q_up_due = cyc + 120;
      if (!core_low && !q_low && !ats_up_since_release && cyc == q_up_due)
        fail("ats_up still 0 120 core cycles after the resets were released");

      // FORWARDED CLOCKS, which follow scan_clk in scan mode
      if (scan_test != 0) begin
        h_edge = 0;
        q_edge = 0;
      end
      if (scan_test == 0 && (clk_h_out !== 1'b0 || clk_q_out !== 1'b0)) fail("clk_h_out or clk_q_out high in the low phase of clk_core");
      if (cyc >= core_fall + 3 && cyc <= core_rise + 1 && (h_edge || q_edge))
        fail("clk_h_out or clk_q_out runs during the core reset");
      if (h_edge) begin
        if (cyc >= steady_from && last_h_edge >= steady_from - 8 && cyc - last_h_edge != 2 && !core_low)
          fail($sformatf("clk_h_out edges %0d core cycles apart", cyc - last_h_edge));
        last_h_edge = cyc;
        last_h_edge_seen = cyc;
      end else if (cyc >= steady_from && !core_low && cyc - last_h_edge > 2) begin
        fail("clk_h_out missed an edge");
      end
      if (q_edge) begin
        if (cyc >= steady_from && last_q_edge >= steady_from - 8 && cyc - last_q_edge != 4 && !core_low)
          fail($sformatf("clk_q_out edges %0d core cycles apart", cyc - last_q_edge));
        last_q_edge = cyc;
        last_q_edge_seen = cyc;
      end else if (cyc >= steady_from && !core_low && cyc - last_q_edge > 4) begin
        fail("clk_q_out missed an edge");
      end
      if (core_low) steady_from = FAR;
    end
  end

endmodule
