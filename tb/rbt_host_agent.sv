`timescale 1ns/1ps
module rbt_host_agent
  import rbt_ref_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_h_out,
  input  logic          host_valid,
  input  logic          host_sop,
  input  logic          host_eop,
  input  logic [51:7]   host_addr,
  input  logic [127:0]  host_be,
  input  logic [1023:0] host_data,
  output logic          host_credit,
  input  logic          host_up
);

  bit h_rose;
  longint h_edges;
  bit credit;
  bit visible_recorded;
  longint visible_edge;
  longint open_sop;
  longint open_visible;
  logic s_valid;
  logic s_sop;
  logic s_eop;
  logic s_up;
  logic [44:0] s_addr;
  logic [127:0] s_be;
  logic [1023:0] s_data;

  initial begin
    h_rose = 0;
    h_edges = 0;
    credit = 0;
    visible_recorded = 0;
    visible_edge = -1;
    open_sop = -1;
    open_visible = -1;
    s_valid = 0;
    s_sop = 0;
    s_eop = 0;
    s_up = 0;
    s_addr = '0;
    s_be = '0;
    s_data = '0;
    host_credit = 0;
  end

  always @(posedge clk_h_out) h_rose = 1;

  always @(negedge clk_core) begin
    bit h_edge;
    h_edge = h_rose;
    h_rose = 0;

    if (checks_on && h_edge) begin
      h_edges++;

      // HOST_UP AT THIS EDGE
      if (!s_up) begin
        if (fab_up) begin
          if (fab_open) begin
            e_host_cut++;
            if (verbose) note("host write cut by host_up falling, discarded");
          end
          fab_open = 0;
          hw_addr.delete();
          hw_be.delete();
          hw_data.delete();
          fab_up = 0;
          block_credits = 0;
          fab_owed = 0;
          fab_occupancy = 0;
          fab_drain_at.delete();
          visible_recorded = 0;
        end
      end else if (!fab_up) begin
        fab_up = 1;
        block_credits = 0;
        fab_occupancy = 0;
        fab_owed = fab_manual ? 0 : fab_buffer;
      end

      // CREDIT RETURNED AT THIS EDGE
      // The block keeps at most 64 and drops a credit beyond them. The block counts a beat two
      // edges before this model does, so the drop is modelled only with no beat under way.
      if (credit && s_up) begin
        block_credits++;
        if (block_credits > 64) begin
          block_credits = 64;
          fab_credits_dropped++;
          if (!fab_over_return) fail("fabric gave a credit beyond the 64 that the block holds");
        end
      end

      // BEAT AT THIS EDGE
      if (s_valid) begin
        visible_recorded = 0;
        if (!s_up) begin
          fail("host beat sent while host_up is 0");
        end else begin
          if (block_credits <= 0) fail("host beat sent without a credit");
          else block_credits--;
          fab_occupancy++;
          if (fab_drain_max > 0) fab_drain_at.push_back(h_edges + range(0, fab_drain_max));
          fab_beats++;
          fab_last_beat = cyc;
          fab_last_ppn = s_addr[44:5];
          if (s_sop) begin
            if (fab_open) fail("host_sop inside an open posted write");
            hw_addr.delete();
            hw_be.delete();
            hw_data.delete();
            fab_open = 1;
            open_sop = cyc;
            fab_write_sop = cyc;
            open_visible = visible_edge;
          end else if (!fab_open) begin
            fail("host beat without host_sop outside a posted write");
          end
          if (fab_open) begin
            hw_addr.push_back(s_addr);
            hw_be.push_back(s_be);
            hw_data.push_back(s_data);
            if (hw_addr.size() > 32) fail("posted write longer than 32 beats");
            if (s_eop) begin
              host_write_done(open_sop, open_visible);
              fab_open = 0;
              hw_addr.delete();
              hw_be.delete();
              hw_data.delete();
            end
          end
        end
      end

      // PORT WATCH
      if (port_watch) begin
        port_h_edges++;
        if (s_valid) port_beats++;
        else if (port_first_idle < 0) port_first_idle = cyc;
      end

      // DRAIN AND RETURN
      credit = 0;
      if (fab_up) begin
        if (fab_drain_max > 0) begin
          for (int k = fab_drain_at.size() - 1; k >= 0; k--) begin
            if (!fab_hold && fab_drain_at[k] <= h_edges) begin
              fab_drain_at.delete(k);
              fab_occupancy--;
              if (!fab_manual) fab_owed++;
            end
          end
        end else if (!fab_hold && fab_occupancy > 0 && chance(fab_drain_pct)) begin
          fab_occupancy--;
          if (!fab_manual) fab_owed++;
        end
        if (fab_manual && fab_grants > 0) begin
          fab_owed += fab_grants;
          fab_grants = 0;
        end
        if (fab_owed > 0 && block_credits < fab_credit_cap) begin
          credit = 1;
          fab_owed--;
        end
      end
    end
    host_credit <= credit;

    #0.001;
    s_valid = host_valid;
    s_sop = host_sop;
    s_eop = host_eop;
    s_up = host_up;
    s_addr = host_addr;
    s_be = host_be;
    s_data = host_data;
    host_up_now = host_up;
    if (checks_on && s_valid && s_sop && !visible_recorded) begin
      visible_recorded = 1;
      visible_edge = cyc;
      fab_last_sop_visible = cyc;
    end
  end

endmodule
