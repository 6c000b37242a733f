`timescale 1ns/1ps
module rbt_rx_agent
  import rbt_ref_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ats_up,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [511:0] rx_data,
  output logic [31:0]  rx_key,
  output logic [63:0]  rx_va,
  output logic [12:0]  rx_len,
  output logic [19:0]  rx_pasid
);

  int current;                                   // write being sent, -1 when none
  int beat;
  int gap;
  bit offered;
  logic sampled_ready;
  logic sampled_reset_n;

  initial begin
    current = -1;
    beat = 0;
    gap = 0;
    offered = 0;
    sampled_ready = 0;
    sampled_reset_n = 0;
    rx_valid = 0;
    rx_sop = 0;
    rx_eop = 0;
    rx_data = '0;
    rx_key = '0;
    rx_va = '0;
    rx_len = '0;
    rx_pasid = '0;
  end

  always @(negedge clk_core) begin
    // HANDSHAKE AT THE LAST EDGE
    if (offered && sampled_ready) begin
      rx_beats++;
      if (rx_stall_armed) rx_armed_beats++;
      if (beat == 0) begin
        write_received(current, cyc);
        gap = writes[current].first_gap;
      end
      beat++;
      offered = 0;
      if (beat == writes[current].beats) begin
        writes[current].last_edge = cyc;
        current = -1;
      end
    end else if (offered) begin
      rx_stall_edges++;
      if (rx_stall_armed && rx_armed_beats > 0 && rx_first_stall < 0) rx_first_stall = cyc;
    end

    // A core reset cuts the write that is under way, but a write not yet started stays offered.
    if (!sampled_reset_n && current >= 0 && beat > 0) begin
      current = -1;
      offered = 0;
    end

    // NEXT BEAT
    if (current < 0 && rx_q.size() > 0 && (!rx_wait_ats_up || ats_up === 1'b1)) begin
      current = rx_q.pop_front();
      beat = 0;
      gap = 0;
    end
    if (current >= 0 && !offered) begin
      if (gap > 0) begin
        gap--;
      end else if (writes[current].beat_period <= 1 || (cyc + 1) % writes[current].beat_period == 0) begin
        if (rx_gap_pct == 0 || !chance(rx_gap_pct)) offered = 1;
      end
    end
    rx_busy = current >= 0;
    rx_partial = current >= 0 && beat > 0;

    if (offered) begin
      rx_valid <= 1;
      rx_sop <= beat == 0;
      rx_eop <= beat == writes[current].beats - 1;
      rx_data <= beat_data(current, beat);
      if (beat == 0) begin
        rx_key <= writes[current].key;
        rx_va <= writes[current].va;
        rx_len <= 13'(writes[current].len);
        rx_pasid <= writes[current].pasid;
      end else begin
        // descriptor is read on the first beat only
        rx_key <= rand32();
        rx_va <= {rand32(), rand32()};
        rx_len <= 13'(rand32());
        rx_pasid <= 20'(rand32());
      end
    end else begin
      rx_valid <= 0;
      rx_sop <= 0;
      rx_eop <= 0;
    end

    #0.001;
    sampled_ready = rx_ready;
    sampled_reset_n = rst_core_n;
    rx_ready_now = rx_ready;
  end

endmodule
