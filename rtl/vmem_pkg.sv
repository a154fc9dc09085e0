// ============================================================================
// vmem_pkg.sv : sizes and field widths of Denbigh-VMEM
// ============================================================================

package vmem_pkg;

  // Sizing
  localparam int QUEUE_DEPTH  = 16;

  // Requests that one bank takes into its queue in one cycle. The launch
  // unit holds the rest, so the queue needs only this many write ports.
  localparam int BANK_WRITES  = 2;

  // Structure
  localparam int PORTS        = 8;
  localparam int SLICES       = 8;
  localparam int BANKS        = 32;
  localparam int SLICE_BANKS  = 4;
  localparam int TAGS         = 64;

  // Field widths
  localparam int ADDR_W       = 14;
  localparam int ROW_W        = 9;
  localparam int BANK_W       = 5;
  localparam int LBANK_W      = 2;
  localparam int PORT_W       = 3;
  localparam int TAG_W        = 6;
  localparam int DATA_W       = 64;
  localparam int COUNT_W      = 32;

endpackage
