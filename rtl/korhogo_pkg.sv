// Shared types of the acquisition block.
package korhogo_pkg;

  // SWEEP CONFIGURATION
  typedef struct packed {
    logic [23:0] win_lo;
    logic [23:0] win_hi;
    logic [23:0] step;
    logic [15:0] settle;
    logic [3:0]  records_m1;
    logic [11:0] threshold;      // unsigned 8.4
    logic [15:0] bin_word;
    logic [7:0]  kp;
    logic [7:0]  ki;
    logic [15:0] lock_threshold;
    logic [7:0]  lock_count;
    logic [19:0] timeout;
    logic        dc_exclude;
  } config_t;

  // PEAK DECISION
  typedef struct packed {
    logic        detect;
    logic        upper;          // bin 64 is taken as +64
    logic [6:0]  bin;
    logic [7:0]  count;          // bins compared
    logic [31:0] value;
    logic [38:0] sum;
  } peak_t;

  // SEQUENCER STATE CODES
  typedef enum logic [3:0] {
    STATE_IDLE     = 4'd0,
    STATE_STEP     = 4'd1,
    STATE_SETTLE   = 4'd2,
    STATE_DWELL    = 4'd3,
    STATE_HELD     = 4'd4,
    STATE_PULLIN   = 4'd5,
    STATE_HANDOFF  = 4'd6,
    STATE_TRACKING = 4'd7
  } state_t;

  // CORE STATUS
  typedef struct packed {
    logic [3:0]  state;
    logic        locked;
    logic        detected;
    logic        window_open;
    logic [23:0] lo_word;
    logic [23:0] detect_word;
    peak_t       peak;
  } status_t;

  // INTERRUPT EVENTS
  typedef struct packed {
    logic held;
    logic released;
    logic timeout;
    logic lock;
    logic sweep_done;
    logic detect;
  } events_t;

  // FRAME TAG CARRIED THROUGH THE LANES
  typedef struct packed {
    logic first_pass;            // first pass of a dwell
    logic last_pass;             // last pass of a dwell
  } tag_t;

endpackage
