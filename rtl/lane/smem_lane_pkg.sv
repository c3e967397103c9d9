// -----------------------------------------------------------------------------
// smem_lane_pkg.sv : lane pipeline types and query window helpers
// -----------------------------------------------------------------------------
package smem_lane_pkg;

  // ---------------------------------------------------------------------------
  // Context control state, which is also the kind of pass a context issues
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CONTROL_RUN        = 2'd0;
  localparam logic [1:0] CONTROL_START      = 2'd1;
  localparam logic [1:0] CONTROL_SEARCH_END = 2'd2;
  localparam logic [1:0] CONTROL_READ_END   = 2'd3;

  // ---------------------------------------------------------------------------
  // Bound moves of a step
  // ---------------------------------------------------------------------------
  localparam logic [1:0] MOVE_LO  = 2'd0;
  localparam logic [1:0] MOVE_HI  = 2'd1;
  localparam logic [1:0] MOVE_MID = 2'd2;

  // ---------------------------------------------------------------------------
  // Search state of a context
  // ---------------------------------------------------------------------------
  // k0 is the compare offset of the next step: k_mid while resuming at the same
  // mid, else max(l, r). The smaller of l and r is never read again, so only
  // the larger one and its side (l >= r) are kept, with its position.
  typedef struct packed {
    logic [23:0] mid;
    logic [8:0]  k0;
    logic        side;
    logic        resume_mid;
    logic [7:0]  p;
    logic [8:0]  b;
    logic [8:0]  remaining;
    logic [8:0]  resume;
    logic        resume_active;
    logic [15:0] steps;
  } search_state_t;

  // ---------------------------------------------------------------------------
  // Context write from the update stage
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic          write_lo;
    logic          write_hi;
    logic          write_pos;
    logic          write_state;
    logic          write_window;
    logic          write_control;
    logic          release_context;
    logic [23:0]   lo;
    logic [24:0]   hi;
    logic [31:0]   best_pos;
    search_state_t state;
    logic [2:0]    keep;
    logic [2:0]    beyond;
    logic [1:0]    control;
  } context_write_t;

  // ---------------------------------------------------------------------------
  // Result record as queued
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        end_record;
    logic        reseed;
    logic [15:0] read_id;
    logic [8:0]  length;
    logic [7:0]  query_pos;
    logic [31:0] value;
  } record_t;

  // ---------------------------------------------------------------------------
  // Query window slots
  // ---------------------------------------------------------------------------
  // Query word a of a read lives in window slot a mod 3, so a window that
  // moves forward keeps its words in place.
  function automatic logic [1:0] word_slot(input logic [3:0] word);
    logic [1:0] slot;
    case (word)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: slot = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       slot = 2'd1;
      default:                              slot = 2'd2;
    endcase
    return slot;
  endfunction

  function automatic logic [2:0] slot_mask(input logic [3:0] word);
    logic [2:0] mask;
    case (word_slot(word))
      2'd0:    mask = 3'b001;
      2'd1:    mask = 3'b010;
      default: mask = 3'b100;
    endcase
    return mask;
  endfunction

  // Word held in a slot by a window that starts at word first
  function automatic logic [3:0] slot_word(input logic [3:0] first, input logic [1:0] slot);
    logic [1:0] offset;
    case ({word_slot(first), slot})
      4'b00_00, 4'b01_01, 4'b10_10: offset = 2'd0;
      4'b00_01, 4'b01_10, 4'b10_00: offset = 2'd1;
      default:                      offset = 2'd2;
    endcase
    return first + {2'b00, offset};
  endfunction

endpackage
