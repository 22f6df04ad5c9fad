// Shared types of the dmap datapath
package dmap_pkg;

  // Position of a slot or HD column in its line and frame
  typedef struct packed {
    logic sof;
    logic sol;
    logic last;
    logic pad;
    logic flush;
  } dmap_tag_t;

  localparam int PIXEL_BITS = 36;
  localparam int WIDE_BITS = 13;
  localparam int COEF_BITS = 12;
  localparam int ERROR_BITS = 8;

  // STATUS error bit positions, counted from STATUS[8]
  localparam int ERR_SHORT_LINE = 0;
  localparam int ERR_LONG_LINE = 1;
  localparam int ERR_GAP = 2;
  localparam int ERR_SHORT_HBLANK = 3;
  localparam int ERR_EARLY_SOF = 4;
  localparam int ERR_TIMEOUT = 5;
  localparam int ERR_SHORT_VBLANK = 6;
  localparam int ERR_NO_SOF = 7;

endpackage
