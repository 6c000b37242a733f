// East end of the realigned bus, result queue, staging buffer with its piece lists, park and replay.
module rbt_stage
  import rbt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // REALIGNED BUS
  input  logic                     bus_valid,
  input  bus_beat_t                bus_beat,
  output logic                     bus_credit,

  // LOOKUP RESULTS
  input  logic [1:0]               result_valid,
  input  result_t                  result0,
  input  result_t                  result1,
  output logic                     result_room,

  // MISS ENTRIES
  input  logic                     cmd_valid,
  input  cmd_t                     cmd,
  output logic                     cmd_ready,
  output logic                     park_done_valid,
  output logic [BANK_W-1:0]        park_done_bank,
  output logic [ENTRY_W-1:0]       park_done_entry,
  output logic [BANKS*ENTRIES-1:0] entry_idle,
  output logic [1:0]               slot_release,
  output logic [BANK_W-1:0]        info_bank,
  output logic [ENTRY_W-1:0]       info_entry,
  input  entry_info_t              info,

  // EPOCHS
  input  logic                     epoch,
  input  logic                     inv_active,
  input  inv_t                     inv_check,
  output logic [1:0]               holds_epoch,

  // FORMATTER
  output logic                     hit_valid,
  output xbeat_t                   hit_beat,
  input  logic                     hit_ready,
  output logic                     rep_valid,
  output xbeat_t                   rep_beat,
  input  logic                     rep_ready,

  output event_t                   events
);

  localparam int TOTAL = BANKS * ENTRIES;
  localparam int INDEX_W = $clog2(TOTAL);
  localparam int EAST = BUS_CREDITS;
  localparam int EAST_W = (EAST > 1) ? $clog2(EAST) : 1;
  localparam int QUEUE = 10;                     // results waiting for their beats
  localparam int QUEUE_W = 4;

  // Field word of one parked beat. The list word of a slot holds the next slot and the
  // fields of that next slot, so that a park writes a single list word.
  typedef struct packed {
    logic [5:0] chunk;
    logic [5:0] low;                             // first enabled byte
    logic [5:0] high;                            // last enabled byte
    logic       first;
    logic       last;
  } field_t;

  localparam int FIELD_W = $bits(field_t);
  localparam int LINK_W = SLOT_W + FIELD_W;

  typedef struct packed {
    logic               hit;
    logic [PPN_W-1:0]   ppn;
    logic [INDEX_W-1:0] index;
    logic [VPN_W-1:0]   vpn;
    logic [PASID_W-1:0] pasid;
    logic [11:0]        offset;
    logic [5:0]         end_byte;
  } queued_t;

  typedef enum logic [1:0] {
    MODE_WAIT = 2'd0,
    MODE_REPLAY = 2'd1,
    MODE_CANCEL = 2'd2
  } mode_t;

  typedef enum logic [2:0] {
    ENG_IDLE = 3'd0,
    ENG_LOAD = 3'd1,
    ENG_ISSUE = 3'd2,
    ENG_WAIT = 3'd3,
    ENG_DATA = 3'd4
  } eng_state_t;

  function automatic logic [INDEX_W-1:0] index_of(input logic [BANK_W-1:0] bank, input logic [ENTRY_W-1:0] entry);
    return INDEX_W'(bank * ENTRIES + entry);
  endfunction

  function automatic queued_t queued_of(input result_t result);
    queued_t entry;
    entry.hit = result.hit;
    entry.ppn = result.ppn;
    entry.index = index_of(result.bank, result.entry);
    entry.vpn = result.piece.vpn;
    entry.pasid = result.piece.pasid;
    entry.offset = result.piece.offset;
    entry.end_byte = result.piece.offset[5:0] + result.piece.len[5:0] - 6'd1;
    return entry;
  endfunction

  function automatic logic [63:0] mask_of(input logic [5:0] low, input logic [5:0] high);
    logic [63:0] mask;
    for (int k = 0; k < 64; k++) begin
      mask[k] = (6'(k) >= low) && (6'(k) <= high);
    end
    return mask;
  endfunction

  function automatic logic [QUEUE_W-1:0] queue_step(input logic [QUEUE_W-1:0] pointer, input logic [1:0] count);
    logic [QUEUE_W:0] sum;
    sum = (QUEUE_W+1)'(pointer) + (QUEUE_W+1)'(count);
    return (sum >= (QUEUE_W+1)'(QUEUE)) ? QUEUE_W'(sum - (QUEUE_W+1)'(QUEUE)) : QUEUE_W'(sum);
  endfunction

  function automatic logic [EAST_W-1:0] east_next(input logic [EAST_W-1:0] pointer);
    return (pointer == EAST_W'(EAST - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // EAST BUFFER
  // Every beat lands here from the bus register of the splitter, one cycle across the die.
  // The byte enables are not kept, because the result gives them again.
  typedef struct packed {
    logic [511:0] data;
    logic         last;
  } east_t;

  east_t             east_mem [EAST];
  logic [EAST_W-1:0] east_head;
  logic [EAST_W-1:0] east_tail;
  logic [EAST_W:0]   east_count;
  logic              beat_valid;
  east_t             beat;
  logic              beat_take;
  logic [EAST-1:0]   east_clk;

  always_comb begin
    beat = '0;
    for (int i = 0; i < EAST; i++) begin
      if (east_head == EAST_W'(i)) begin
        beat = east_mem[i];
      end
    end
  end

  assign beat_valid = (east_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      east_head <= '0;
      east_tail <= '0;
      east_count <= '0;
      bus_credit <= 1'b0;
    end else begin
      if (beat_take) begin
        east_head <= east_next(east_head);
      end
      if (bus_valid) begin
        east_tail <= east_next(east_tail);
      end
      east_count <= east_count + (EAST_W+1)'(bus_valid) - (EAST_W+1)'(beat_take);
      bus_credit <= beat_take;
    end
  end

  for (genvar i = 0; i < EAST; i++) begin : g_east
    rbt_clock_gate u_gate (
      .clk       (clk),
      .en        (bus_valid && east_tail == EAST_W'(i)),
      .test_en   (scan_en),
      .clk_gated (east_clk[i])
    );

    east_t stored;

    always_ff @(posedge east_clk[i]) begin
      stored.data <= bus_beat.data;
      stored.last <= bus_beat.last;
    end

    assign east_mem[i] = stored;
  end

  // INVALIDATION EDGES
  // As in the formatter, a piece that passed the check takes the new epoch when the
  // invalidation ends, so that the next one checks it again.
  localparam int CHECK = QUEUE + 2;              // queue slots, replay output, engine
  localparam int CHECK_REP = QUEUE;
  localparam int CHECK_ENG = QUEUE + 1;

  logic inv_active_q;
  logic inv_epoch_q;
  logic relabel;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_active_q <= 1'b0;
      inv_epoch_q <= 1'b0;
    end else begin
      inv_active_q <= inv_active;
      if (inv_active) begin
        inv_epoch_q <= inv_check.epoch;
      end
    end
  end

  assign relabel = inv_active_q & ~inv_active;

  logic [QUEUE-1:0] queue_store;
  logic [QUEUE-1:0] queue_epoch;
  logic [QUEUE-1:0] queue_clear;                 // checked, outside the range
  logic [QUEUE-1:0] queue_covered;               // checked, cancelled
  logic             head_epoch;
  logic             head_clear;
  logic             head_covered;
  logic             rep_epoch;
  logic             rep_clear;
  logic             rep_covered;
  logic             eng_clear;
  logic             eng_covered;

  // RESULT QUEUE
  // Results are queued as they arrive. The head is kept in its own register with its entry
  // decoded, so that the pairing logic starts from flops. The room leaves space for the two
  // cycles of results that the lanes send before they see it fall.
  queued_t [QUEUE-1:0] queue_mem;               // packed, the entries have clocks of their own
  logic [QUEUE-1:0]   queue_valid;
  logic [QUEUE_W-1:0] queue_head;
  logic [QUEUE_W-1:0] queue_tail;
  logic [QUEUE_W:0]   queue_count;
  logic [QUEUE_W:0]   queue_count_next;
  logic [QUEUE_W-1:0] queue_head_next;
  logic [QUEUE_W-1:0] queue_tail_second;
  queued_t            result;                    // head of the queue
  logic [TOTAL-1:0]   result_entry;              // its miss entry, one-hot
  logic               result_ok;
  logic               result_pop;
  queued_t            push0;
  queued_t            push1;
  queued_t            head_next;
  queued_t            head_kept;
  queued_t            head_popped;
  logic [QUEUE_W-1:0] queue_head_second;
  logic [QUEUE_W:0]   queue_count_pushed;
  logic [QUEUE_W:0]   queue_count_popped;
  logic [1:0]         push_count;

  // The pop comes late from the pairing, so both next heads and both counts are formed
  // from flops and the pop only picks. A pop always finds a result in the queue.
  assign push0 = result_valid[0] ? queued_of(result0) : queued_of(result1);
  assign push1 = queued_of(result1);
  assign push_count = 2'(result_valid[0]) + 2'(result_valid[1]);
  assign queue_head_second = queue_step(queue_head, 2'd1);
  assign queue_head_next = result_pop ? queue_head_second : queue_head;
  assign queue_tail_second = queue_step(queue_tail, 2'd1);
  assign queue_count_pushed = queue_count + (QUEUE_W+1)'(push_count);
  assign queue_count_popped = queue_count_pushed - 1'b1;
  assign queue_count_next = result_pop ? queue_count_popped : queue_count_pushed;
  assign head_kept = (queue_count == '0) ? push0 : queue_mem[queue_head];
  assign head_popped = (queue_count == (QUEUE_W+1)'(1)) ? push0 : queue_mem[queue_head_second];
  assign head_next = result_pop ? head_popped : head_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_valid <= '0;
      result_ok <= 1'b0;
      result_room <= 1'b0;
    end else begin
      queue_head <= queue_head_next;
      queue_tail <= queue_step(queue_tail, push_count);
      queue_count <= queue_count_next;
      if (result_pop) begin
        result_ok <= (queue_count_popped != '0);
        result_room <= (queue_count_popped <= (QUEUE_W+1)'(QUEUE - RESULT_ROOM));
      end else begin
        result_ok <= (queue_count_pushed != '0);
        result_room <= (queue_count_pushed <= (QUEUE_W+1)'(QUEUE - RESULT_ROOM));
      end
      if (result_pop) begin
        queue_valid[queue_head] <= 1'b0;
      end
      if (push_count != 2'd0) begin
        queue_valid[queue_tail] <= 1'b1;
      end
      if (push_count == 2'd2) begin
        queue_valid[queue_tail_second] <= 1'b1;
      end
    end
  end

  // One gate per entry, opened by a push to it. The first push of a cycle goes to the tail.
  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic store;
    logic store_clk;

    assign store = ((push_count != 2'd0) && (queue_tail == QUEUE_W'(i)))
                 | ((push_count == 2'd2) && (queue_tail_second == QUEUE_W'(i)));

    rbt_clock_gate u_gate (
      .clk       (clk),
      .en        (store),
      .test_en   (scan_en),
      .clk_gated (store_clk)
    );

    always_ff @(posedge store_clk) begin
      queue_mem[i] <= (queue_tail == QUEUE_W'(i)) ? push0 : push1;
    end

    assign queue_store[i] = store;
  end

  always_comb begin
    head_epoch = 1'b0;
    head_clear = 1'b0;
    head_covered = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_head == QUEUE_W'(i)) begin
        head_epoch = queue_epoch[i];
        head_clear = queue_clear[i];
        head_covered = queue_covered[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    result <= head_next;
    for (int i = 0; i < TOTAL; i++) begin
      if (result_pop) begin
        result_entry[i] <= (head_popped.index == INDEX_W'(i));
      end else begin
        result_entry[i] <= (head_kept.index == INDEX_W'(i));
      end
    end
  end

  // PAIRING
  logic [5:0] beat_index;
  logic [5:0] chunk;
  logic       beat_first;
  logic [5:0] low_byte;
  logic [5:0] high_byte;
  logic       hit_take;
  logic       park_want;
  logic       park_go;
  field_t     park_field;

  assign chunk = result.offset[11:6] + beat_index;
  assign beat_first = (beat_index == '0);
  assign low_byte = beat_first ? result.offset[5:0] : 6'd0;
  assign high_byte = beat.last ? result.end_byte : 6'd63;
  assign hit_take = hit_valid & hit_ready;
  assign beat_take = hit_take | park_go;
  assign result_pop = beat_take & beat.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= '0;
    end else if (beat_take) begin
      beat_index <= beat.last ? '0 : beat_index + 1'b1;
    end
  end

  // HIT OUTPUT
  // The formatter takes hit beats straight from the buffer head and the queue head, and its
  // ready comes from a flop.
  assign hit_valid = beat_valid & result_ok & result.hit;
  assign hit_beat.ppn = result.ppn;
  assign hit_beat.vpn = result.vpn;
  assign hit_beat.pasid = result.pasid;
  assign hit_beat.epoch = (relabel && head_clear) ? ~inv_epoch_q : head_epoch;
  assign hit_beat.clear = head_clear && !relabel;
  assign hit_beat.cancel = head_covered;
  assign hit_beat.chunk = chunk;
  assign hit_beat.first = beat_first;
  assign hit_beat.last = beat.last;
  assign hit_beat.be = mask_of(low_byte, high_byte);
  assign hit_beat.data = beat.data;

  // ENTRY LISTS
  // An entry's list is a chain of slots from head to tail. The fields of the head slot sit
  // in a register, the fields of every later slot in the list word of the slot before it.
  logic [TOTAL-1:0]  list_busy;                  // list not empty
  logic [TOTAL-1:0]  head_open;                  // head piece still parking
  // Packed, so no memory is inferred from the per-entry clocks.
  logic [TOTAL-1:0][SLOT_W-1:0] list_head;
  field_t [TOTAL-1:0]           head_field;
  logic [TOTAL-1:0][SLOT_W-1:0] list_tail;
  mode_t             mode [TOTAL];

  // FREE SLOTS
  logic [1:0]        free_avail;
  logic [7:0]        free_row [2];
  logic [1:0]        free_take;
  logic              release_valid;
  logic [SLOT_W-1:0] release_slot;

  for (genvar g = 0; g < 2; g++) begin : g_free
    rbt_stage_free u_free (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .release_valid (release_valid && release_slot[8] == 1'(g)),
      .release_row   (release_slot[7:0]),
      .take          (free_take[g]),
      .take_possible (park_want),
      .avail         (free_avail[g]),
      .row           (free_row[g])
    );
  end

  // PARK REQUEST
  // A park writes the beat into a new slot and, when the list is not empty, links it from
  // the tail's list word. The new slot is taken from the tail's group when that has one.
  logic [INDEX_W-1:0] park_index;
  logic               park_link;
  logic [SLOT_W-1:0]  park_tail;
  logic               park_prefer;
  logic               park_group;
  logic [SLOT_W-1:0]  park_slot;
  logic               park_active;               // a piece has parked some of its beats
  logic [INDEX_W-1:0] park_active_index;
  logic [SLOT_W-1:0]  park_first;
  logic               new_list_group;
  logic               engine_busy;
  logic               engine_group;

  assign park_index = result.index;
  assign park_link = |(list_busy & result_entry);

  always_comb begin
    park_tail = '0;
    for (int i = 0; i < TOTAL; i++) begin
      park_tail = park_tail | (result_entry[i] ? list_tail[i] : '0);
    end
  end

  assign park_prefer = park_link ? park_tail[8] : (engine_busy ? ~engine_group : new_list_group);
  assign park_group = free_avail[park_prefer] ? park_prefer : ~park_prefer;
  assign park_slot = {park_group, free_row[park_group]};
  assign park_want = beat_valid & result_ok & ~result.hit & (|free_avail);

  assign park_field.chunk = chunk;
  assign park_field.low = low_byte;
  assign park_field.high = high_byte;
  assign park_field.first = beat_first;
  assign park_field.last = beat.last;

  // REPLAY ENGINE
  // One piece at a time. A slot is read every second cycle at best: the read data gives the
  // next slot, which goes straight into the next read.
  eng_state_t         eng_state;
  logic [INDEX_W-1:0] eng_index;
  logic               eng_first;                 // next read is the piece's first slot
  logic               eng_cancel;
  logic               eng_epoch;
  logic [SLOT_W-1:0]  eng_slot;
  field_t             eng_field;
  logic [INDEX_W-1:0] rr_last;

  typedef struct packed {
    logic   group;
    logic   cancel;
    logic   tail;
    field_t field;
  } token_t;

  token_t             token;                     // read in flight
  logic [LINK_W-1:0]  link_rdata;
  logic [SLOT_W-1:0]  link_next;
  field_t             link_field;
  logic [511:0]       data_rdata;
  logic [63:0]        list_rdata [2];
  logic [511:0]       stage_rdata [2];

  assign link_rdata = list_rdata[token.group][LINK_W-1:0];
  assign link_next = link_rdata[LINK_W-1 -: SLOT_W];
  assign link_field = link_rdata[FIELD_W-1:0];
  assign data_rdata = stage_rdata[token.group];
  assign engine_busy = (eng_state != ENG_IDLE);
  assign engine_group = eng_slot[8];

  // Candidate entries for the next piece, round robin from the last one served. The next
  // piece is picked in the data cycle of the last slot too, then from the other entries,
  // because the finishing entry's head is written in that cycle.
  logic [TOTAL-1:0]   ready_entry;
  logic [TOTAL-1:0]   ready_above;
  logic               ready_any;
  logic [INDEX_W-1:0] ready_pick;

  function automatic logic [2:0] lowest_of8(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int k = 7; k >= 0; k--) begin
      if (bits[k]) begin
        index = 3'(k);
      end
    end
    return index;
  endfunction

  // Two levels of eight, to keep the search shallow.
  function automatic logic [INDEX_W-1:0] lowest_of(input logic [TOTAL-1:0] bits);
    logic [63:0] wide;
    logic [7:0]  group_any;
    logic [2:0]  group_low [8];
    logic [2:0]  group;
    wide = 64'(bits);
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |wide[8*g +: 8];
      group_low[g] = lowest_of8(wide[8*g +: 8]);
    end
    group = lowest_of8(group_any);
    return INDEX_W'({group, group_low[group]});
  endfunction

  always_comb begin
    for (int i = 0; i < TOTAL; i++) begin
      ready_entry[i] = list_busy[i] & ~head_open[i] & (mode[i] != MODE_WAIT)
                       & ~((eng_state == ENG_DATA) & (eng_index == INDEX_W'(i)));
      ready_above[i] = ready_entry[i] & (INDEX_W'(i) > rr_last);
    end
    ready_any = |ready_entry;
    ready_pick = (|ready_above) ? lowest_of(ready_above) : lowest_of(ready_entry);
  end

  // The finishing entry goes on with its next piece when no other entry is ready and that
  // piece has parked whole.
  logic same_ready;
  logic head_follows_park;                       // the next head is the piece still parking

  assign same_ready = ~token.tail & ~head_follows_park & (mode[eng_index] != MODE_WAIT);

  // Read request
  logic              read_want;
  logic [SLOT_W-1:0] read_slot;
  field_t            read_field;
  logic              read_cancel;
  logic              read_tail;
  logic              read_go;
  logic              conflict;
  logic              rep_out_free;
  logic              data_move;
  logic              data_landing;
  logic              data_done;

  always_comb begin
    if (eng_state == ENG_DATA) begin
      read_slot = link_next;
      read_field = link_field;
    end else begin
      read_slot = eng_slot;
      read_field = eng_field;
    end
  end

  assign read_cancel = eng_cancel;
  assign read_tail = (read_slot == list_tail[eng_index]);
  // Read data that finds the replay output busy waits on the macro outputs, which hold until
  // the next read. The engine issues no read until it has moved on.
  assign rep_out_free = ~rep_valid | rep_ready;
  assign data_move = (eng_state == ENG_DATA) & (token.cancel | rep_out_free);
  assign data_landing = (eng_state == ENG_DATA) & ~token.cancel & rep_out_free;
  assign data_done = data_move & token.field.last;
  assign read_want = (eng_state == ENG_ISSUE) | (data_move & ~token.field.last);

  // A conflict is a park and a read on one macro. A read straight from the data cycle loses
  // it and waits in ENG_ISSUE, where the park gives way whatever the groups, which keeps the
  // park decision short and free of read data.
  assign conflict = park_want & read_want
                    & ((park_link & (park_tail[8] == read_slot[8])) | (~read_cancel & (park_group == read_slot[8])));
  assign read_go = read_want & ((eng_state == ENG_ISSUE) | ~conflict);
  assign park_go = park_want & ~((eng_state == ENG_ISSUE) & read_want);

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_state <= ENG_IDLE;
      eng_first <= 1'b0;
      eng_index <= '0;
      rr_last <= INDEX_W'(TOTAL - 1);
    end else begin
      case (eng_state)
        ENG_IDLE: begin
          if (ready_any) begin
            eng_state <= ENG_LOAD;
            eng_index <= ready_pick;
            eng_first <= 1'b1;
            rr_last <= ready_pick;
          end
        end
        ENG_LOAD: begin
          eng_state <= ENG_ISSUE;
        end
        ENG_ISSUE: begin
          if (read_go) begin
            eng_state <= ENG_WAIT;
            eng_first <= 1'b0;
          end
        end
        ENG_WAIT: begin
          eng_state <= ENG_DATA;
        end
        ENG_DATA: begin
          if (!data_move) begin
            eng_state <= ENG_DATA;
          end else if (token.field.last && ready_any) begin
            eng_state <= ENG_LOAD;
            eng_index <= ready_pick;
            eng_first <= 1'b1;
            rr_last <= ready_pick;
          end else if (token.field.last && same_ready) begin
            eng_state <= ENG_LOAD;
            eng_first <= 1'b1;
          end else if (token.field.last) begin
            eng_state <= ENG_IDLE;
          end else if (read_go) begin
            eng_state <= ENG_WAIT;
          end else begin
            eng_state <= ENG_ISSUE;
          end
        end
        default: begin
          eng_state <= ENG_IDLE;
        end
      endcase
    end
  end

  // Until the first slot is read, the piece follows the entry's mode, so that a piece of an
  // entry cancelled before its first read is not sent.
  logic cancel_next;

  always_comb begin
    cancel_next = (mode[eng_index] == MODE_CANCEL);
    if (cmd_valid && cmd_ready && index_of(cmd.bank, cmd.entry) == eng_index) begin
      cancel_next = (cmd.op == CMD_CANCEL);
    end
  end

  // Engine registers load only while a piece is in the engine, or in the cycle that takes
  // the first read of a piece.
  logic engine_clk;

  rbt_clock_gate u_engine_gate (
    .clk       (clk),
    .en        (engine_busy | eng_first),
    .test_en   (scan_en),
    .clk_gated (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (eng_state == ENG_LOAD) begin
      eng_slot <= list_head[eng_index];
      eng_field <= head_field[eng_index];
    end else if (read_go) begin
      eng_slot <= read_slot;
    end else if (data_move) begin
      eng_slot <= link_next;
      eng_field <= link_field;
    end
    if (read_go) begin
      token.group <= read_slot[8];
      token.cancel <= read_cancel;
      token.tail <= read_tail;
      token.field <= read_field;
    end
    if (eng_first && !read_go) begin
      eng_cancel <= cancel_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= read_go;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (read_go) begin
      release_slot <= read_slot;
    end
  end

  assign info_bank = BANK_W'(eng_index / ENTRIES);
  assign info_entry = ENTRY_W'(eng_index % ENTRIES);

  // PARK STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      park_active <= 1'b0;
      new_list_group <= 1'b0;
    end else if (park_go) begin
      park_active <= ~beat.last;
      if (~park_link) begin
        new_list_group <= ~new_list_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_go && beat_first) begin
      park_first <= park_slot;
      park_active_index <= park_index;
    end
  end

  assign free_take[0] = park_go & (park_group == 1'b0);
  assign free_take[1] = park_go & (park_group == 1'b1);

  // LIST UPDATE
  logic [TOTAL-1:0] busy_next;
  logic [TOTAL-1:0] open_next;
  logic [TOTAL-1:0] head_from_park;
  logic [TOTAL-1:0] head_from_read;

  assign head_follows_park = park_active & (park_active_index == eng_index) & (park_first == link_next);

  always_comb begin
    for (int i = 0; i < TOTAL; i++) begin
      logic parks_here;
      parks_here = park_go && result_entry[i];
      busy_next[i] = list_busy[i];
      open_next[i] = head_open[i];
      head_from_park[i] = 1'b0;
      head_from_read[i] = 1'b0;
      if (data_done && ~token.tail && eng_index == INDEX_W'(i)) begin
        head_from_read[i] = 1'b1;
        open_next[i] = head_follows_park;
      end
      if (parks_here && ~list_busy[i]) begin
        busy_next[i] = 1'b1;
        head_from_park[i] = 1'b1;
        open_next[i] = 1'b1;
      end
      if (parks_here && beat.last) begin
        open_next[i] = 1'b0;
      end
      if (read_go && read_tail && eng_index == INDEX_W'(i)) begin
        busy_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_busy <= '0;
      head_open <= '0;
    end else begin
      list_busy <= busy_next;
      head_open <= open_next;
    end
  end

  // Head and tail of each list behind one gate, opened by a park of the entry or by the
  // end of its piece in the engine.
  for (genvar i = 0; i < TOTAL; i++) begin : g_list
    logic parks_here;
    logic list_clk;

    assign parks_here = park_go & result_entry[i];

    rbt_clock_gate u_gate (
      .clk       (clk),
      .en        (parks_here | head_from_read[i]),
      .test_en   (scan_en),
      .clk_gated (list_clk)
    );

    always_ff @(posedge list_clk) begin
      if (head_from_park[i]) begin
        list_head[i] <= park_slot;
        head_field[i] <= park_field;
      end else if (head_from_read[i]) begin
        list_head[i] <= link_next;
        head_field[i] <= link_field;
      end
      if (parks_here) begin
        list_tail[i] <= park_slot;
      end
    end
  end

  // COMMANDS
  logic cmd_take;
  logic mode_clk;

  assign cmd_take = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= 1'b1;
    end
  end

  rbt_clock_gate u_mode_gate (
    .clk       (clk),
    .en        (rst | cmd_take),
    .test_en   (scan_en),
    .clk_gated (mode_clk)
  );

  always_ff @(posedge mode_clk) begin
    if (rst) begin
      for (int i = 0; i < TOTAL; i++) begin
        mode[i] <= MODE_WAIT;
      end
    end else begin
      case (cmd.op)
        CMD_REPLAY: mode[index_of(cmd.bank, cmd.entry)] <= MODE_REPLAY;
        CMD_CANCEL: mode[index_of(cmd.bank, cmd.entry)] <= MODE_CANCEL;
        default: mode[index_of(cmd.bank, cmd.entry)] <= MODE_WAIT;
      endcase
    end
  end

  // ENTRY STATUS
  // An entry stays busy until its last read data has left the engine, because that read
  // takes the entry's translation from the info lookup, and until the formatter has taken
  // its beat from the replay output. A new hit of the page then always comes after it. A
  // newly picked entry has a busy list, so the pick itself need not be looked at here.
  logic               eng_busy_next;
  logic [INDEX_W-1:0] rep_index;                 // entry of the beat in the replay output
  logic               rep_valid_next;
  logic [INDEX_W-1:0] rep_index_next;

  assign eng_busy_next = (eng_state == ENG_LOAD) | (eng_state == ENG_ISSUE) | (eng_state == ENG_WAIT)
                         | ((eng_state == ENG_DATA) & ~data_done);
  assign rep_valid_next = rep_out_free ? data_landing : rep_valid;
  assign rep_index_next = data_landing ? eng_index : rep_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_idle <= '1;
      park_done_valid <= 1'b0;
      slot_release <= '0;
    end else begin
      for (int i = 0; i < TOTAL; i++) begin
        entry_idle[i] <= ~busy_next[i] & ~(eng_busy_next & (eng_index == INDEX_W'(i)))
                         & ~(rep_valid_next & (rep_index_next == INDEX_W'(i)));
      end
      park_done_valid <= park_go & beat.last;
      slot_release <= {1'b0, read_go};
    end
  end

  always_ff @(posedge clk) begin
    if (park_go && beat.last) begin
      park_done_bank <= BANK_W'(park_index / ENTRIES);
      park_done_entry <= ENTRY_W'(park_index % ENTRIES);
    end
  end

  // STAGING AND LIST MACROS
  // Macro inputs come from flops. Per group one access in a cycle: a park writes data and
  // maybe a link word, a read takes data and list word of one slot.
  logic [1:0]         data_ce;
  logic [1:0]         data_we;
  logic [7:0]         data_addr [2];
  logic [511:0]       data_wdata;
  logic [EAST_W-1:0]  park_entry;
  logic [1:0]         list_ce;
  logic [1:0]         list_we;
  logic [7:0]         list_addr [2];
  logic [LINK_W-1:0]  list_wdata;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      logic parks_data;
      logic parks_link;
      logic reads;
      parks_data = park_go && park_group == 1'(g);
      parks_link = park_go && park_link && park_tail[8] == 1'(g);
      reads = read_go && read_slot[8] == 1'(g);
      if (rst) begin
        data_ce[g] <= 1'b0;
        list_ce[g] <= 1'b0;
      end else begin
        data_ce[g] <= parks_data | (reads & ~read_cancel);
        list_ce[g] <= parks_link | reads;
      end
      data_we[g] <= parks_data;
      list_we[g] <= parks_link;
    end
  end

  // Addresses and write data load only for a park or a read, so their gate opens for
  // either request before the conflict between them is settled.
  logic access_clk;

  rbt_clock_gate u_access_gate (
    .clk       (clk),
    .en        (park_want | read_want),
    .test_en   (scan_en),
    .clk_gated (access_clk)
  );

  always_ff @(posedge access_clk) begin
    for (int g = 0; g < 2; g++) begin
      logic parks_data;
      logic parks_link;
      logic reads;
      parks_data = park_go && park_group == 1'(g);
      parks_link = park_go && park_link && park_tail[8] == 1'(g);
      reads = read_go && read_slot[8] == 1'(g);
      if (parks_data) begin
        data_addr[g] <= park_slot[7:0];
      end else if (reads) begin
        data_addr[g] <= read_slot[7:0];
      end
      if (parks_link) begin
        list_addr[g] <= park_tail[7:0];
      end else if (reads) begin
        list_addr[g] <= read_slot[7:0];
      end
    end
  end

  // The write data comes from the buffer entry of the parked beat. The entry is free from the
  // park on, but its credit reaches the splitter only after the macro has taken the data, so
  // it is not written again before that. The entry select stays on the ungated clock,
  // because the gate's delay on its launch would lengthen the path into the staging macros.
  always_ff @(posedge clk) begin
    if (park_go) begin
      park_entry <= east_head;
    end
  end

  always_comb begin
    data_wdata = '0;
    for (int i = 0; i < EAST; i++) begin
      if (park_entry == EAST_W'(i)) begin
        data_wdata = east_mem[i].data;
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (park_go) begin
      list_wdata <= {park_slot, park_field};
    end
  end

  // The chip enables are flops, so each macro's clock gate takes its chip
  // enable and opens for exactly its accesses.
  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar m = 0; m < 4; m++) begin : g_data
      rbt_sram_256x128 u_data (
        .clk     (clk),
        .clk_en  (data_ce[g]),
        .test_en (scan_en),
        .ce      (data_ce[g]),
        .we    (data_we[g]),
        .addr  (data_addr[g]),
        .wdata (data_wdata[128*m +: 128]),
        .rdata (stage_rdata[g][128*m +: 128])
      );
    end

    rbt_sram_256x64 u_list (
      .clk     (clk),
      .clk_en  (list_ce[g]),
      .test_en (scan_en),
      .ce      (list_ce[g]),
      .we    (list_we[g]),
      .addr  (list_addr[g]),
      .wdata ({(64 - LINK_W)'(0), list_wdata}),
      .rdata (list_rdata[g])
    );
  end

  // REPLAY OUTPUT
  xbeat_t     rep_in;
  xbeat_t     rep_stored;
  logic       rep_out_clk;

  assign rep_in.ppn = info.ppn;
  assign rep_in.vpn = info.vpn;
  assign rep_in.pasid = info.pasid;
  assign rep_in.epoch = eng_epoch;
  assign rep_in.clear = 1'b0;
  assign rep_in.cancel = 1'b0;
  assign rep_in.chunk = token.field.chunk;
  assign rep_in.first = token.field.first;
  assign rep_in.last = token.field.last;
  assign rep_in.be = mask_of(token.field.low, token.field.high);
  assign rep_in.data = data_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_valid <= 1'b0;
    end else if (rep_out_free) begin
      rep_valid <= data_landing;
    end
  end

  rbt_clock_gate u_rep_out_gate (
    .clk       (clk),
    .en        (data_landing),
    .test_en   (scan_en),
    .clk_gated (rep_out_clk)
  );

  always_ff @(posedge rep_out_clk) begin
    rep_stored <= rep_in;
    rep_index <= eng_index;
  end

  always_comb begin
    rep_beat = rep_stored;
    rep_beat.epoch = (relabel && rep_clear) ? ~inv_epoch_q : rep_epoch;
    rep_beat.clear = rep_clear && !relabel;
    rep_beat.cancel = rep_covered;
  end

  // INVALIDATION CHECK
  // Translated pieces that wait here for the formatter are checked against the active
  // invalidation, so that the acknowledge never waits for host credits or an h reset while
  // none of them has started. A covered piece still goes to the formatter, which drops it.
  // One candidate enters the check in each cycle, and the check takes three: the page is
  // selected and registered, compared and registered, and the verdict is written if the
  // candidate still waits with the same piece. A candidate is not written in the cycle that
  // the formatter takes its first beat or that the engine hands its first beat on, because
  // the formatter captures the verdict then.
  logic [3:0]         check_pointer;
  logic [CHECK-1:0]   check_need;
  logic [CHECK-1:0]   check_replace;             // candidate gets a new piece at this edge
  logic               check_live;
  logic [VPN_W-1:0]   check_vpn;
  logic [PASID_W-1:0] check_pasid;
  logic               select_valid;
  logic [3:0]         select_slot;
  logic [VPN_W-1:0]   select_vpn;
  logic [PASID_W-1:0] select_pasid;
  logic               verdict_valid;
  logic [3:0]         verdict_slot;
  logic               verdict_covered;
  logic               check_go;
  logic               check_covered;

  assign check_live = inv_active & inv_active_q;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      check_need[i] = queue_valid[i] && queue_mem[i].hit && !queue_clear[i] && !queue_covered[i]
                      && (queue_epoch[i] == inv_check.epoch)
                      && !(queue_head == QUEUE_W'(i) && (beat_index != '0 || hit_take));
      check_replace[i] = queue_store[i];
    end
    check_need[CHECK_REP] = rep_valid && rep_stored.first && !rep_clear && !rep_covered
                            && (rep_epoch == inv_check.epoch) && !rep_ready;
    check_replace[CHECK_REP] = data_landing;
    check_need[CHECK_ENG] = (eng_state == ENG_DATA) && !token.cancel && token.field.first
                            && !eng_clear && !eng_covered && (eng_epoch == inv_check.epoch) && !data_move;
    check_replace[CHECK_ENG] = read_go && eng_first;
  end

  // The engine's piece takes its page from the info lookup, which holds its entry from the
  // data cycle on.
  always_comb begin
    check_vpn = info.vpn;
    check_pasid = info.pasid;
    if (check_pointer == 4'(CHECK_REP)) begin
      check_vpn = rep_stored.vpn;
      check_pasid = rep_stored.pasid;
    end
    for (int i = 0; i < QUEUE; i++) begin
      if (check_pointer == 4'(i)) begin
        check_vpn = queue_mem[i].vpn;
        check_pasid = queue_mem[i].pasid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !check_live || check_pointer == 4'(CHECK - 1)) begin
      check_pointer <= '0;
    end else begin
      check_pointer <= check_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      select_valid <= check_live && check_need[check_pointer] && !check_replace[check_pointer];
      verdict_valid <= check_live && select_valid && !check_replace[select_slot];
    end
  end

  logic check_clk;

  rbt_clock_gate u_check_gate (
    .clk       (clk),
    .en        (check_live | select_valid),
    .test_en   (scan_en),
    .clk_gated (check_clk)
  );

  always_ff @(posedge check_clk) begin
    select_slot <= check_pointer;
    select_vpn <= check_vpn;
    select_pasid <= check_pasid;
    verdict_slot <= select_slot;
    verdict_covered <= covers(inv_check, select_vpn, select_pasid);
  end

  assign check_go = check_live && verdict_valid && check_need[verdict_slot];
  assign check_covered = verdict_covered;

  // A push gives a slot new flags, whatever the check found in the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (rst) begin
        queue_clear[i] <= 1'b0;
        queue_covered[i] <= 1'b0;
      end else if (queue_store[i]) begin
        queue_epoch[i] <= (queue_tail == QUEUE_W'(i) && result_valid[0]) ? result0.epoch : result1.epoch;
        queue_clear[i] <= 1'b0;
        queue_covered[i] <= 1'b0;
      end else if (relabel && queue_clear[i]) begin
        queue_epoch[i] <= ~inv_epoch_q;
        queue_clear[i] <= 1'b0;
      end else if (check_go && verdict_slot == 4'(i)) begin
        queue_clear[i] <= ~check_covered;
        queue_covered[i] <= check_covered;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_epoch <= 1'b0;
      rep_clear <= 1'b0;
      rep_covered <= 1'b0;
    end else if (data_landing) begin
      rep_epoch <= (relabel && eng_clear) ? ~inv_epoch_q : eng_epoch;
      rep_clear <= eng_clear && !relabel;
      rep_covered <= eng_covered;
    end else if (relabel && rep_clear) begin
      rep_epoch <= ~inv_epoch_q;
      rep_clear <= 1'b0;
    end else if (check_go && verdict_slot == 4'(CHECK_REP)) begin
      rep_clear <= ~check_covered;
      rep_covered <= check_covered;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_epoch <= 1'b0;
      eng_clear <= 1'b0;
      eng_covered <= 1'b0;
    end else if (read_go && eng_first) begin
      eng_epoch <= epoch;
      eng_clear <= 1'b0;
      eng_covered <= 1'b0;
    end else if (relabel && eng_clear) begin
      eng_epoch <= ~inv_epoch_q;
      eng_clear <= 1'b0;
    end else if (check_go && verdict_slot == 4'(CHECK_ENG)) begin
      eng_clear <= ~check_covered;
      eng_covered <= check_covered;
    end
  end

  // EPOCHS HELD
  // Hit results and replayed pieces count until they are checked or the formatter takes their
  // first beat. The flag is registered and adds what arrives at the same edge, so a piece is
  // flagged from its arrival on and one cycle longer than it stays.
  logic [1:0] holds_now;

  always_comb begin
    holds_now = '0;
    if (result_valid[0] && result0.hit) begin
      holds_now[result0.epoch] = 1'b1;
    end
    if (result_valid[1] && result1.hit) begin
      holds_now[result1.epoch] = 1'b1;
    end
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_valid[i] && queue_mem[i].hit && !queue_clear[i] && !queue_covered[i]
          && !(QUEUE_W'(i) == queue_head && beat_index != '0)) begin
        holds_now[queue_epoch[i]] = 1'b1;
      end
    end
    if (rep_valid && rep_stored.first && !rep_clear && !rep_covered) begin
      holds_now[rep_epoch] = 1'b1;
    end
    if ((eng_state == ENG_WAIT || eng_state == ENG_DATA) && ~token.cancel && token.field.first
        && !eng_clear && !eng_covered) begin
      holds_now[eng_epoch] = 1'b1;
    end
    if (read_go && eng_first && ~read_cancel) begin
      holds_now[epoch] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holds_epoch <= '0;
    end else begin
      holds_epoch <= holds_now;
    end
  end

  // EVENTS
  logic cancel_event;
  logic check_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_event <= 1'b0;
      check_event <= 1'b0;
    end else begin
      cancel_event <= read_go & read_cancel & read_field.last;
      check_event <= check_go & check_covered;
    end
  end

  always_comb begin
    events = '0;
    events.cancel_stage = cancel_event;
    events.cancel_check = check_event;
  end

endmodule
