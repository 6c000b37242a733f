`timescale 1ns/1ps
module rbt_ats_agent
  import rbt_ref_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_q_out,
  input  logic         ats_req_valid,
  output logic         ats_req_ready,
  input  logic [127:0] ats_req_data,
  output logic         ats_rsp_valid,
  input  logic         ats_rsp_ready,
  output logic [127:0] ats_rsp_data,
  input  logic         ats_up
);

  bit q_rose;
  bit up;
  bit req_ready;
  bit rsp_valid;
  logic [127:0] rsp_data;
  bit offer_is_cpl;                              // offered message is a completion of areqs
  logic [9:0] offer_tag;
  amsg_t offer_msg;
  bit req_waiting;
  logic [127:0] req_waiting_data;
  logic s_req_valid;
  logic [127:0] s_req_data;
  logic s_rsp_ready;
  logic s_up;

  initial begin
    q_rose = 0;
    up = 0;
    req_ready = 0;
    rsp_valid = 0;
    rsp_data = '0;
    offer_is_cpl = 0;
    offer_tag = '0;
    req_waiting = 0;
    req_waiting_data = '0;
    s_req_valid = 0;
    s_req_data = '0;
    s_rsp_ready = 0;
    s_up = 0;
    ats_req_ready = 0;
    ats_rsp_valid = 0;
    ats_rsp_data = '0;
    late_ppn_next = 40'hFE_0000_0000;
  end

  always @(posedge clk_q_out) q_rose = 1;

  function automatic logic [127:0] completion(logic [9:0] tag, page_t page, logic [39:0] ppn);
    logic [127:0] data;
    data = '0;
    data[3:0] = 4'd1;
    data[13:4] = tag;
    if (ptab[page].fault) data[14] = 1;
    else data[55:16] = ppn;
    return data;
  endfunction

  // REQUESTS FROM THE BLOCK
  function automatic void take_request(logic [127:0] data);
    logic [9:0] tag;
    logic [19:0] pasid;
    logic [44:0] vpn;
    page_t page;
    areq_t r;
    int n;
    ats_last_activity = cyc;
    case (data[3:0])
      4'd1: begin
        tag = data[13:4];
        pasid = data[33:14];
        vpn = data[78:34];
        page = page_of(pasid, vpn);
        if (data[127:79] != 0) fail($sformatf("translation request with bits 127:79 set: %032h", data));
        if (gen_current < 0) begin
          if (!gen_allowed[tag[9:6]]) fail($sformatf("first request after a reset has generation %0d, allowed mask %04h",
                                                     tag[9:6], gen_allowed));
          gen_current = tag[9:6];
        end else if (int'(tag[9:6]) != gen_current) begin
          fail($sformatf("request with generation %0d, expected %0d", tag[9:6], gen_current));
        end
        if (int'(tag[5:3]) != int'(vpn % NBANKS))
          fail($sformatf("request tag names bank %0d for vpn %012h of bank %0d", tag[5:3], vpn, vpn % NBANKS));
        n = 0;
        foreach (areqs[k]) if (areqs[k].tag[5:3] == tag[5:3]) n++;
        if (n >= 8) fail($sformatf("ninth outstanding request in bank %0d", tag[5:3]));
        foreach (areqs[k]) begin
          if (areqs[k].tag == tag) fail($sformatf("request tag %03h is already outstanding", tag));
          if (areqs[k].page == page && !areqs[k].stale_ok)
            fail($sformatf("second request for %s while its request is outstanding", page_name(page)));
        end
        if (!page_seen.exists(page)) fail($sformatf("request for %s, which no passing write touched", page_name(page)));
        e_requests++;
        r.tag = tag;
        r.page = page;
        r.taken = cyc;
        r.due = cyc + range(ats_lat_min, ats_lat_max);
        r.held = ats_hold;
        r.stale_inv = inv_active_index(page);
        r.stale_ok = r.stale_inv >= 0;
        r.stale_sure = 0;
        r.inv_before = -1;
        void'(page_ppn(page));
        areqs.push_back(r);
        req_log_page.push_back(page);
        req_log_edge.push_back(cyc);
        req_log_tag.push_back(tag);
        if (verbose) note($sformatf("ATS request tag %03h for %s", tag, page_name(page)));
      end
      4'd2: begin
        if (data[127:12] != 0) fail($sformatf("invalidation acknowledge with bits 127:12 set: %032h", data));
        n = -1;
        foreach (invs[k]) begin
          if (invs[k].state == I_TAKEN) begin
            n = k;
            break;
          end
        end
        if (n < 0) begin
          fail($sformatf("invalidation acknowledge %02h with no invalidation outstanding", data[11:4]));
        end else if (int'(data[11:4]) != invs[n].itag) begin
          fail($sformatf("invalidation acknowledge %02h, expected %02h (in order)", data[11:4], invs[n].itag));
        end else begin
          invs[n].state = I_ACKED;
          invs[n].acked = cyc;
          e_invalidations++;
          // a write that started before the invalidation was taken must have ended
          if ((fab_open || fab_last_beat == cyc) && ppn_retired_by.exists(fab_last_ppn)) begin
            if (ppn_retired_by[fab_last_ppn] == n && fab_write_sop < invs[n].accepted)
              fail($sformatf("invalidation %02h acknowledged while a host write with its old PPN %010h is still being sent (last beat so far at %0d)",
                             invs[n].itag, fab_last_ppn, fab_last_beat));
          end
          foreach (ppn_retired_by[ppn]) begin
            if (ppn_retired_by[ppn] == n) begin
              ppn_sop_limit[ppn] = cyc;
              ppn_rx_limit[ppn] = cyc;
            end
          end
          if (verbose) note($sformatf("invalidation %02h acknowledged", invs[n].itag));
        end
      end
      default: fail($sformatf("request of unknown type %0d: %032h", data[3:0], data));
    endcase
  endfunction

  // MESSAGE TAKEN BY THE BLOCK
  function automatic void message_taken();
    int k;
    ats_last_activity = cyc;
    if (rsp_data[3:0] == 4'd1) cpl_since_up++;
    if (offer_is_cpl) begin
      k = -1;
      foreach (areqs[n]) if (areqs[n].tag == offer_tag) k = n;
      if (k < 0) return;
      if (ptab[areqs[k].page].fault) begin
        mark_page_pending(areqs[k].page, 1, 0, 0);
        e_cancel_sources++;
      end
      if (areqs[k].inv_before >= 0) begin
        e_stale_min++;
        e_stale_max++;
      end else if (areqs[k].stale_ok) begin
        if (areqs[k].stale_sure && invs[areqs[k].stale_inv].state == I_ACKED) begin
          e_stale_min++;
          e_stale_max++;
        end else begin
          e_stale_max++;
          if (ptab[areqs[k].page].fault) e_ats_faults_max++;
        end
      end else if (ptab[areqs[k].page].fault) begin
        e_ats_faults_min++;
        e_ats_faults_max++;
      end
      if (verbose) note($sformatf("completion tag %03h for %s taken", areqs[k].tag, page_name(areqs[k].page)));
      cpl_log_page.push_back(areqs[k].page);
      cpl_log_edge.push_back(cyc);
      cpl_log_fault.push_back(ptab[areqs[k].page].fault);
      cpl_log_number.push_back(cpl_since_up - 1);
      areqs.delete(k);
    end else begin
      case (offer_msg.kind)
        M_INV: begin
          invs[offer_msg.index].state = I_TAKEN;
          invs[offer_msg.index].accepted = cyc;
          // a completion behind it for a request open now must be discarded
          foreach (areqs[n])
            if (areqs[n].inv_before < 0 && areqs[n].taken < cyc && inv_covers(offer_msg.index, areqs[n].page))
              areqs[n].inv_before = offer_msg.index;
          if (verbose) note($sformatf("invalidation %02h taken", invs[offer_msg.index].itag));
        end
        M_BAD: e_bad++;
        M_STALE: begin
          e_stale_min++;
          e_stale_max++;
        end
        default: ;
      endcase
    end
  endfunction

  // A completion of a request that was open when the block took an invalidation of its page must be discarded.
  // It carries a translation looked up before the change, with a PPN of its own that no host write may use.
  function automatic bit must_discard(int k);
    int n;
    if (!areqs[k].stale_sure || ptab[areqs[k].page].fault) return 0;
    n = areqs[k].stale_inv;
    if (invs[n].state == I_QUEUED || invs[n].accepted < 0 || cyc < invs[n].accepted + 4) return 0;
    for (int m = 0; m < n; m++) if (invs[m].state == I_QUEUED || invs[m].state == I_TAKEN) return 0;
    return 1;
  endfunction

  function automatic logic [39:0] poison_ppn(page_t page, longint limit);
    logic [39:0] ppn;
    ppn = fresh_ppn();
    ppn_page[ppn] = page;
    ppn_sop_limit[ppn] = limit;
    ppn_rx_limit[ppn] = limit;
    ppn_retired_by[ppn] = -4;
    return ppn;
  endfunction

  // The same holds for a completion that the block takes right behind such an invalidation, or
  // while earlier invalidations still wait. Its PPN is counted up, not drawn, so that the runs'
  // random draws stay as they were.
  logic [39:0] late_ppn_next;

  function automatic logic [39:0] late_ppn(page_t page, longint limit);
    while (ppn_page.exists(late_ppn_next)) late_ppn_next++;
    ppn_page[late_ppn_next] = page;
    ppn_sop_limit[late_ppn_next] = limit;
    ppn_rx_limit[late_ppn_next] = limit;
    ppn_retired_by[late_ppn_next] = -4;
    return late_ppn_next;
  endfunction

  function automatic void offer_next();
    int best_out;
    int best_req;
    best_out = -1;
    foreach (aout[n]) begin
      if (aout[n].due <= cyc) begin
        best_out = n;
        break;
      end
    end
    best_req = -1;
    foreach (areqs[n])
      if (!areqs[n].held && areqs[n].due <= cyc && (best_req < 0 || areqs[n].due < areqs[best_req].due)) best_req = n;
    if (best_out >= 0 && (best_req < 0 || aout[best_out].due <= areqs[best_req].due)) begin
      offer_msg = aout[best_out];
      aout.delete(best_out);
      offer_is_cpl = 0;
      rsp_valid = 1;
      rsp_data = offer_msg.data;
    end else if (best_req >= 0) begin
      offer_is_cpl = 1;
      offer_tag = areqs[best_req].tag;
      rsp_valid = 1;
      rsp_data = completion(areqs[best_req].tag, areqs[best_req].page, page_ppn(areqs[best_req].page));
      if (must_discard(best_req)) rsp_data[55:16] = poison_ppn(areqs[best_req].page, invs[areqs[best_req].stale_inv].accepted);
      else if (areqs[best_req].inv_before >= 0 && !ptab[areqs[best_req].page].fault)
        rsp_data[55:16] = late_ppn(areqs[best_req].page, invs[areqs[best_req].inv_before].accepted);
    end
  endfunction

  // ats_up falling: forget every request taken before and send nothing
  function automatic void forget();
    up = 0;
    if (ats_replay_forgotten) foreach (areqs[n]) forgotten.push_back(areqs[n]);
    areqs.delete();
    foreach (invs[n]) begin
      if (invs[n].state == I_TAKEN) begin
        invs[n].state = I_LOST;
        invs[n].lost = cyc;
      end
    end
    if (rsp_valid && (offer_is_cpl || !ats_hold_in_reset)) begin
      if (!offer_is_cpl) aout.push_front(offer_msg);
      rsp_valid = 0;
      offer_is_cpl = 0;
    end
    req_waiting = 0;
  endfunction

  function automatic void come_up();
    logic [127:0] data;
    up = 1;
    cpl_since_up = 0;
    foreach (forgotten[n]) begin
      data = completion(forgotten[n].tag, forgotten[n].page, ptab[forgotten[n].page].ppn);
      foreach (ppn_retired_by[ppn]) if (ppn_page[ppn] == forgotten[n].page) data[55:16] = ppn;
      ats_push(data, M_STALE, -1, cyc + 8 + 4 * n);
    end
    forgotten.delete();
  endfunction

  always @(negedge clk_core) begin
    bit q_edge;
    q_edge = q_rose;
    q_rose = 0;

    if (checks_on) begin
      if (up && !s_up) forget();
      if (q_edge) begin
        if (s_up && !up) come_up();

        // REQUEST PORT
        if (s_req_valid && !s_up) fail("ats_req_valid is 1 while ats_up is 0");
        if (req_waiting && s_up) begin
          if (!s_req_valid) fail("ats_req_valid fell before the request was taken");
          else if (s_req_data != req_waiting_data) fail("ats_req_data changed before the request was taken");
        end
        if (req_ready && s_req_valid && s_up) take_request(s_req_data);
        req_waiting = s_req_valid && !req_ready && s_up;
        req_waiting_data = s_req_data;

        // RESPONSE PORT
        if (rsp_valid && s_rsp_ready) begin
          if (!s_up) fail("ATS message taken while ats_up is 0");
          message_taken();
          rsp_valid = 0;
          offer_is_cpl = 0;
        end
        if (!rsp_valid && up) offer_next();
        req_ready = chance(ats_ready_pct);
      end
      if (ats_hold_in_reset) begin
        req_ready = 1;
        if (!up && !rsp_valid) begin
          offer_msg.data = '0;
          offer_msg.data[3:0] = 4'hF;
          offer_msg.data[127:96] = rand32();
          offer_msg.kind = M_BAD;
          offer_msg.index = -1;
          offer_msg.due = cyc;
          offer_is_cpl = 0;
          rsp_valid = 1;
          rsp_data = offer_msg.data;
        end
      end
    end
    ats_req_ready <= req_ready;
    ats_rsp_valid <= rsp_valid;
    ats_rsp_data <= rsp_valid ? rsp_data : '0;

    #0.001;
    s_req_valid = ats_req_valid;
    s_req_data = ats_req_data;
    s_rsp_ready = ats_rsp_ready;
    s_up = ats_up;
    ats_up_now = ats_up;
    ats_req_valid_now = ats_req_valid;
    ats_req_data_now = ats_req_data;
  end

endmodule
