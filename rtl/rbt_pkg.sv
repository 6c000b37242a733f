// Sizes and records shared by the units of the receive buffer translation block.
package rbt_pkg;

  // SIZES
  localparam int BANKS = 4;                      // cache banks, accepted 4 to 8
  localparam int BANK_W = 3;
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int ENTRIES = 8;                    // miss entries per bank
  localparam int ENTRY_W = 3;
  localparam int SLOTS = 512;                    // 64-byte staging slots
  localparam int SLOT_W = 9;
  localparam int VPN_W = 45;                     // 57-bit canonical VA
  localparam int PPN_W = 40;                     // 52-bit host address
  localparam int PASID_W = 20;
  localparam int GEN_W = 4;
  localparam int ATS_TAG_W = GEN_W + BANK_W + ENTRY_W;
  localparam int REGIONS = 1024;
  localparam int BUS_CREDITS = 4;                // east buffer of the realigned bus
  localparam int RESULT_ROOM = 4;                // result queue room that lets two results in

  // WRITE DESCRIPTOR
  typedef struct packed {
    logic [31:0] key;
    logic [63:0] va;
    logic [12:0] len;
    logic [PASID_W-1:0] pasid;
  } desc_t;

  // REGION VERDICT
  typedef struct packed {
    logic fault;
    logic [2:0] cause;
  } verdict_t;

  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_KEY = 3'd1;       // reserved key bits, key tag or invalid row
  localparam logic [2:0] CAUSE_PASID = 3'd2;
  localparam logic [2:0] CAUSE_RIGHTS = 3'd3;
  localparam logic [2:0] CAUSE_BOUNDS = 3'd4;
  localparam logic [2:0] CAUSE_FORMAT = 3'd5;    // length or canonical form

  // PIECE, at most two per write
  typedef struct packed {
    logic [VPN_W-1:0] vpn;
    logic [PASID_W-1:0] pasid;
    logic [11:0] offset;                         // first byte in the page
    logic [12:0] len;                            // 1 to 4096 bytes
    logic last;                                  // last piece of its write
  } piece_t;

  // LOOKUP RESULT, one per piece of an admitted write
  typedef struct packed {
    logic hit;
    logic [PPN_W-1:0] ppn;
    logic [BANK_W-1:0] bank;                     // miss entry of a parked piece
    logic [ENTRY_W-1:0] entry;
    logic epoch;
    piece_t piece;
  } result_t;

  // REALIGNED BEAT on the eastward bus
  typedef struct packed {
    logic [511:0] data;                          // byte i goes to host byte 64*chunk+i
    logic last;                                  // last beat of its piece
  } bus_beat_t;

  // BEAT into the formatter, header fields constant within a piece
  typedef struct packed {
    logic [PPN_W-1:0] ppn;
    logic [VPN_W-1:0] vpn;
    logic [PASID_W-1:0] pasid;
    logic epoch;
    logic clear;                                 // passed the active invalidation's check
    logic cancel;                                // covered by it, dropped by the formatter
    logic [5:0] chunk;                           // 64-byte chunk within the page
    logic first;
    logic last;
    logic [63:0] be;
    logic [511:0] data;
  } xbeat_t;

  // STAGING COMMANDS from the miss entries
  typedef enum logic [1:0] {
    CMD_REPLAY = 2'd0,                           // send the list with the entry's PPN
    CMD_CANCEL = 2'd1,                           // free the list, count pieces cancelled
    CMD_FREE = 2'd2                              // entry freed, later parks wait
  } cmd_op_t;

  typedef struct packed {
    cmd_op_t op;
    logic [BANK_W-1:0] bank;
    logic [ENTRY_W-1:0] entry;
  } cmd_t;

  // ENTRY RECORD read by staging for a replay
  typedef struct packed {
    logic [PPN_W-1:0] ppn;
    logic [VPN_W-1:0] vpn;
    logic [PASID_W-1:0] pasid;
  } entry_info_t;

  // ATS RECORDS, core side
  typedef struct packed {
    logic [ATS_TAG_W-1:0] tag;                   // {generation, bank, entry}
    logic [VPN_W-1:0] vpn;
    logic [PASID_W-1:0] pasid;
  } ats_req_t;

  typedef struct packed {
    logic [ATS_TAG_W-1:0] tag;
    logic fault;                                 // no translation or no write right
    logic [PPN_W-1:0] ppn;
  } ats_cpl_t;

  // INVALIDATION, inclusive VPN range
  typedef struct packed {
    logic [VPN_W-1:0] vpn_first;
    logic [VPN_W-1:0] vpn_last;
    logic [PASID_W-1:0] pasid;
    logic any_pasid;
    logic keep_waiting;                          // q reset: waiting entries request again
    logic epoch;                                 // pieces of this epoch are cancelled
  } inv_t;

  function automatic logic covers(input inv_t check, input logic [VPN_W-1:0] vpn, input logic [PASID_W-1:0] pasid);
    return (vpn >= check.vpn_first) && (vpn <= check.vpn_last) && (check.any_pasid || pasid == check.pasid);
  endfunction

  // EVENTS for the status counters, one core cycle each
  typedef struct packed {
    logic write;                                 // rx: write accepted
    logic region_fault;                          // xlate: write dropped at admission
    logic [1:0] hit;                             // xlate: pieces that hit
    logic [1:0] miss;                            // xlate: pieces parked
    logic ats_request;                           // ats: request sent
    logic ats_fault;                             // xlate: fault completion
    logic stale_completion;                      // xlate: completion discarded
    logic invalidation;                          // ats: acknowledge sent
    logic bad_message;                           // ats: unexpected message dropped
    logic cancel_stage;                          // stage: parked piece cancelled
    logic cancel_check;                          // stage: translated piece cancelled
    logic cancel_fmt;                            // fmt: piece cancelled at entry
    logic host_drop;                             // fmt: piece dropped by an h reset
    logic host_write;                            // fmt: posted write sent
  } event_t;

endpackage
