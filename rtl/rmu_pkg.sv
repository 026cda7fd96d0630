// ----------------------------------------------------------------------
// rmu_pkg.sv : sizes and field widths of the remap unit
// ----------------------------------------------------------------------

package rmu_pkg;

  // ----------------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------------

  localparam int MISS_DEPTH   = 12;
  localparam int ENTRY_BITS   = $clog2(MISS_DEPTH);
  localparam int SLOT_COUNT   = 2 * MISS_DEPTH + 10;
  localparam int SLOT_BITS    = $clog2(SLOT_COUNT);
  localparam int ISSUE_SLOTS  = 10;
  localparam int LINGER       = 10;
  localparam int CREDIT_MAX   = 32;
  localparam int CREDIT_BITS  = 6;

  // ----------------------------------------------------------------------
  // Addresses and fields
  // ----------------------------------------------------------------------

  localparam int LANES        = 8;
  localparam int PA_BITS      = 48;
  localparam int PV_BITS      = 39;
  localparam int VPN_BITS     = 27;
  localparam int PPN_BITS     = 36;
  localparam int SPN_BITS     = 36;
  localparam int LINE_BITS    = 42;
  localparam int TAG_BITS     = 12;
  localparam int DESC_BITS    = 57;
  localparam int CODE_BITS    = 64;

  // ----------------------------------------------------------------------
  // Request word opcodes
  // ----------------------------------------------------------------------

  localparam logic [1:0] OP_LINE       = 2'b00;
  localparam logic [1:0] OP_CONFIG     = 2'b01;
  localparam logic [1:0] OP_INVALIDATE = 2'b10;

  // ----------------------------------------------------------------------
  // Miss handling
  // ----------------------------------------------------------------------

  localparam int ID_BITS      = 5;
  localparam int LANE_BITS    = 3;
  localparam int LINGER_BITS  = 4;

  localparam logic KIND_DESC  = 1'b0;
  localparam logic KIND_PV    = 1'b1;

  // Walk result as kept by a miss-table entry and forwarded to a slot
  typedef struct packed {
    logic                 kind;
    logic                 fault;
    logic [VPN_BITS-1:0]  vpn;
    logic [DESC_BITS-1:0] data;
  } result_t;

  // ----------------------------------------------------------------------
  // Pass carried from IS to RX
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic                 fill;
    logic [SLOT_BITS-1:0] slot;
    logic [TAG_BITS-1:0]  tag;
    logic [LINE_BITS-1:0] line;
    logic [LANES-1:0]     pending;
    logic                 lookup;
    logic                 fault;
    logic                 desc_miss;
    logic [DESC_BITS-1:0] desc;
    logic                 fwd_valid;
    logic                 fwd_fault;
    logic [VPN_BITS-1:0]  fwd_vpn;
    logic [PPN_BITS-1:0]  fwd_ppn;
  } pass_t;

  // Lane state from XB to RX
  typedef struct packed {
    logic [LANES-1:0]                bank_active;
    logic [LANES-1:0]                served;
    logic [LANES-1:0]                fwd_match;
    logic [LANES-1:0][LANE_BITS-1:0] bank;
    logic [LANES-1:0][PV_BITS-1:0]   pv;
  } lanes_t;

endpackage
