// Cluster build parameters

`ifndef PROP_MECHANISMS
`define PROP_MECHANISMS 2
`endif

package prop_pkg;

  // Relaxation mechanisms, 1 to 3
  localparam int MECHANISMS = `PROP_MECHANISMS;

  // Strip and alignment
  localparam int STRIP_ROWS = 128;
  localparam int ALIGN_CELLS = 258;
  localparam int SEGMENT_COLUMNS = 16;
  localparam int PAD_COLUMNS = 9;

  // Cell word fields
  localparam int WORD_BITS = 128;
  localparam int FIELD_BITS = 20;
  localparam int V2_BITS = 16;
  localparam int Q_BITS = 3;

  // Injection word on the port
  localparam int INJ_WORD_BITS = 34;
  localparam int INJ_END_BIT = 33;

  // Injection entry as seen by a tile: the word's amplitude, row and column, the list's segment
  // number in place of the tag, and the end marker
  localparam int SEGMENT_BITS = 32;
  localparam int ENTRY_SEGMENT_LOW = 31;
  localparam int ENTRY_END_BIT = ENTRY_SEGMENT_LOW + SEGMENT_BITS;
  localparam int ENTRY_BITS = ENTRY_END_BIT + 1;

endpackage
