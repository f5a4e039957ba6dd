// Blackcap-MDC shared types
package mdc_pkg;

  localparam int THREADS = 16;

  localparam logic [31:0] IDCODE_VALUE = 32'h6D44_4301;

  // Revision field of IDCODE and the ID register (1149.1 version field)
  localparam int REVISION_LSB = 28;
  localparam int REVISION_BITS = 4;

  // Decoded descriptor
  typedef struct packed {
    logic [39:0] mem_addr;
    logic [11:0] buf_offset;
    logic [1:0]  quadrant;
    logic        store;
    logic [3:0]  thread;
    logic [12:0] row_len;
    logic [12:0] row_count;
    logic [19:0] mem_stride;
    logic [11:0] buf_pitch;
    logic        slot;
  } desc_t;

  // Tracker entry of one read
  typedef struct packed {
    logic [27:0] unused;
    logic        slot;
    logic [3:0]  thread;
    logic [2:0]  stride_log2;
    logic [2:0]  row_log2;
    logic [5:0]  length;
    logic [4:0]  src_start;
    logic [11:0] buf_start;
    logic [1:0]  quadrant;
  } entry_t;

endpackage
