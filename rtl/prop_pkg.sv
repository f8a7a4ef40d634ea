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

  // Injection entry as seen by a tile
  localparam int ENTRY_BITS = 34;

endpackage
