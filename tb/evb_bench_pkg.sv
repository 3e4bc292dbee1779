package evb_bench_pkg;

  // EXPECTED OUTCOMES
  localparam int KIND_USE = 0;      // delivered exactly as sent
  localparam int KIND_MAYBE = 1;    // delivered exactly as sent, or not at all
  localparam int KIND_NEVER = 2;    // never delivered
  localparam int KIND_PARTIAL = 3;  // delivered, clusters may be lost to a full link buffer

  // STREAM READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ALTERNATE = 3;

  // RESET KINDS
  localparam int RESET_LINK = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_BOTH = 2;

  class bench_frame;
    int id;
    int link;
    int seq;                      // crossing before the 6-bit wrap
    int kind;
    bit trunc;
    bit [14:0] clusters[$];       // clusters the decoder must write
    longint t_push_ps;            // link edge taking the last word, plus three link periods

    function new();
      id = 0;
      link = 0;
      seq = 0;
      kind = KIND_USE;
      trunc = 1'b0;
      t_push_ps = 0;
    endfunction
  endclass

  typedef struct {
    bit valid;
    bit [15:0] data;
    int frame_id;                 // frame completed by this word, or -1
  } bench_slot;

  class bench_lane;
    bench_slot slots[$];          // link words still to drive
    bench_frame frames[$];        // frames not yet accounted for by an event
  endclass

  class bench_access;
    int id;
    int kind;
    bit write;
    bit [4:0] address;
    bit [6:0] tag;
    bit [11:0] data;
    bit full_drop;                // dropped for a full configuration queue

    function new();
      id = 0;
      kind = KIND_USE;
      write = 1'b0;
      address = '0;
      tag = '0;
      data = '0;
      full_drop = 1'b0;
    endfunction
  endclass

endpackage
