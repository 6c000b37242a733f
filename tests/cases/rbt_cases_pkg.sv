// Case data of the rbt testbench: regions, seeds, workload sizes, sweep ranges and model-case values.
package rbt_cases_pkg;

  // SEED
  localparam int DEFAULT_SEED = 1;               // +seed=N overrides

  // REGIONS used by every run
  localparam int ROW_A = 1;
  localparam int ROW_B = 'h2C5;
  localparam logic [15:0] TAG_A = 16'h1A2B;
  localparam logic [15:0] TAG_B = 16'hC0DE;
  localparam logic [19:0] PASID_A = 20'h00A11;
  localparam logic [19:0] PASID_B = 20'h55B22;
  localparam logic [56:0] BASE_A = 57'h0_0012_3400_0000;
  localparam logic [31:0] LENGTH_A = 32'h4000_0000;
  localparam logic [31:0] KEY_A = {6'b0, TAG_A, 10'(ROW_A)};
  localparam logic [31:0] KEY_B = {6'b0, TAG_B, 10'(ROW_B)};
  localparam logic [44:0] FIRST_VPN_OFFSET = 45'h100;   // first page handed out, above BASE_A

  // REGIONS of the fault run
  localparam int ROW_C = 'h155;
  localparam int ROW_WIDE = 'h0AA;
  localparam int ROW_TOP = 'h3FF;
  localparam int ROW_OFF = 'h200;
  localparam int ROW_RO = 'h201;
  localparam logic [15:0] TAG_C = 16'h8C01;
  localparam logic [19:0] PASID_C = 20'h30303;
  localparam logic [19:0] PASID_WIDE = 20'h40404;
  localparam logic [19:0] PASID_TOP = 20'hFFFFF;
  localparam logic [56:0] BASE_TOP = 57'h1FF_FFFF_0000_0001;

  // ATS CONTROLLER, normal latency in core cycles
  localparam int ATS_LATENCY_MIN = 8;
  localparam int ATS_LATENCY_MAX = 40;

  // WORKLOAD
  localparam int WORKLOAD_BLOCK = 64;            // pages reserved
  localparam int WORKLOAD_CACHED = 40;           // pages filled before the figures
  localparam int WORKLOAD_TARGETS = 39;          // pages written in the figures
  localparam int WORKLOAD_WRITES = 48;           // 4 KiB writes at random alignment
  localparam int WORKLOAD_WINDOW_FROM = 4;       // rx_beats window, in writes
  localparam int WORKLOAD_WINDOW_TO = 44;
  localparam int LOOKUP_WRITES = 128;            // page-crossing one-beat writes per figure
  localparam int LOOKUP_OFFSET = 4096 - 32;
  localparam int LOOKUP_LEN = 64;
  localparam int RANDOM_TAIL_MIN = 1;            // bytes before the page end at random cached pages
  localparam int RANDOM_TAIL_MAX = 63;
  localparam int SUSTAINED_WRITES = 512;
  localparam int SUSTAINED_FROM = 64;
  localparam int SUSTAINED_TO = 448;

  // HOST PORT UNDER ONE-PIECE WRITES
  localparam int LANE_PAGES = 32;                // cached pages, LANE_PAGES / BANKS in each bank
  localparam int LANE_WRITES = 1000;
  localparam int LANE_ONE_BEAT_PCT = 60;         // the rest are 65 to LANE_LEN_MAX bytes
  localparam int LANE_LEN_MAX = 256;
  localparam int LANE_WINDOW = 1000;             // clk_h cycles with host_valid high
  localparam int LANE_FILL_LIMIT = 400;          // core cycles allowed for the first receive refusal

  // LATENCY
  typedef struct packed {
    int len;
    int offset;                                  // VA mod 4096 at step 0
    bit crossing;
  } latency_shape_t;

  localparam int LATENCY_BLOCK = 16;
  localparam int LATENCY_PAGES = 10;
  localparam int LATENCY_ROTATE = 8;             // pages the writes cycle through
  localparam int LATENCY_STEPS = 4;              // VA mod 128 of 0, 32, 64 and 96
  localparam int LATENCY_STRIDE = 32;
  localparam latency_shape_t LATENCY_SHAPES [4] = '{
    '{len: 64, offset: 'h200, crossing: 0},
    '{len: 128, offset: 'h200, crossing: 0},
    '{len: 256, offset: 'h200, crossing: 0},
    '{len: 256, offset: 'hF80, crossing: 1}
  };

  // MISSES
  typedef struct packed {
    int offset;
    int len;
  } write_shape_t;

  localparam int RANDOM_MISS_PAGES = 24;
  localparam int CHURN_WRITES = 64;              // entries of bank 1 freed and taken again
  localparam int DR2_FIRST = -2;                 // completion against the joining write
  localparam int DR2_LAST = 70;
  localparam write_shape_t DR2_JOINS [2] = '{'{offset: 'h400, len: 256}, '{offset: 'h000, len: 4096}};

  // INVALIDATIONS
  localparam int DR6_FIRST = -4;                 // invalidation against a hit, a replay start and a join
  localparam int DR6_LAST = 20;
  localparam int DR6_REPLAY_STEP = 4;
  localparam int WALK_OFFSETS = 14;              // lookups next to a walk read, offsets 0 to 13
  localparam int FREE_STEPS = 48;                // frees around the stale marks
  localparam int FREE_OFFSET = 5;                // N taken 5 to 15 cycles after the handshake
  localparam int FREE_OFFSET_STEP = 2;
  localparam int FMT_FIRST = -16;                // formatter check at the take
  localparam int FMT_LAST = 4;

  // ATS_UP AFTER A Q RESET
  localparam int ATS_UP_GRANTS [2] = '{200, 202};   // credit grants after the release
  localparam int ATS_UP_SHORT_GRANT = 10;
  localparam int ATS_UP_SHORT_LEN = 512;
  localparam int ATS_UP_LEN_FIRST = 384;
  localparam int ATS_UP_LEN_LAST = 768;
  localparam int ATS_UP_LEN_STEP = 128;

  // RANDOM TRAFFIC
  localparam int RANDOM_BLOCK = 64;
  localparam int RANDOM_POOL = 48;
  localparam int RANDOM_STEPS = 220;
  localparam int RANDOM_RX_GAP_PCT = 10;
  localparam int RANDOM_ATS_LATENCY_MIN = 4;
  localparam int RANDOM_ATS_LATENCY_MAX = 300;
  localparam int RANDOM_ATS_READY_PCT = 70;
  localparam int RANDOM_AXI_STALL = 3;
  localparam int RANDOM_MIX_WRITE = 82;          // cumulative percentages of a step
  localparam int RANDOM_MIX_BAD_KEY = 4;
  localparam int RANDOM_MIX_INVALIDATE = 89;
  localparam int RANDOM_MIX_BAD_MESSAGE = 92;
  localparam int RANDOM_MIX_STATUS_READ = 95;
  localparam int RANDOM_FABRIC_HOLD_EVERY = 60;

  // CONTROL REGISTERS
  localparam logic [11:0] CSR_UNMAPPED [11] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h070, 12'h0FC,
                                                 12'h100, 12'h400, 12'h800, 12'hFFC};

  // REGION OF THE MODEL CASES, on row 1 in place of ROW_A
  localparam logic [15:0] TAG_MC = 16'h0001;
  localparam logic [19:0] PASID_MC = 20'h00011;
  localparam logic [56:0] BASE_MC = 57'h1000_0000;
  localparam logic [31:0] LENGTH_MC = 32'h0100_0000;
  localparam logic [31:0] KEY_MC = 32'h0000_0401;

  // MODEL CASES
  localparam logic [44:0] MC_VPN0 = 45'h10000;
  localparam logic [44:0] MC_VPN1 = 45'h10001;
  localparam logic [39:0] MC_OLD_PPN = 40'h0A_0000;    // PPN of MC_VPN0 after each case's preparation
  localparam logic [39:0] MC_NEW_PPN = 40'h0B_0000;    // and after the next change
  localparam int MC4_DELAY = 4;
  localparam int MC4_COUNT = 13;
  localparam int MC9_DELAY = 1;
  localparam int MC9_COUNT = 1;
  localparam int MC11_OFFSETS [3] = '{100, 20, 60};    // q reset after the invalidation
  localparam int MC8_FIRST = 4;                  // invalidation behind the completion, on clk_q edges
  localparam int MC8_LAST = 20;
  localparam int MC8_STEP = 4;
  localparam int MC13_LAST = 12;                 // d and e from 0
  localparam int MC6_FIRST = -5;
  localparam int MC6_LAST = 16;

endpackage
