// Shared field positions, status codes and sizes of the SRP and translation engine.
package srpe_pkg;

  // SIZES
  localparam int SLICES = 8;
  localparam int PORTS = 4;
  localparam int RES_CREDITS = 10;         // result buffer per slice at the west end
  localparam int WALK_CREDITS = 2;         // walk request buffer per slice in walk_port
  localparam int DMA_WALK_CREDITS = 16;    // walk_port credits toward the DMA engine

  // TRANSPORT REQUEST, 128 bits
  localparam int REQ_TAG_LSB = 0;          // 16 bits
  localparam int REQ_RKEY_LSB = 16;        // 32 bits
  localparam int REQ_VA_LSB = 48;          // 64 bits
  localparam int REQ_LEN_LSB = 112;        // 13 bits, 1 to 4096
  localparam int REQ_WRITE_BIT = 125;

  // RESULT, 96 bits
  localparam int RES_TAG_LSB = 0;          // 16 bits
  localparam int RES_STATUS_LSB = 16;      // 4 bits
  localparam int RES_PA_LSB = 20;          // 44 bits
  localparam int RES_LEN_LSB = 64;         // 13 bits

  // STATUS CODES
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_KEY = 4'd1;
  localparam logic [3:0] STATUS_ACCESS = 4'd2;
  localparam logic [3:0] STATUS_BOUNDS = 4'd3;
  localparam logic [3:0] STATUS_WALK_ERROR = 4'd4;
  localparam logic [3:0] STATUS_DISABLED = 4'd5;

  // REGION DESCRIPTOR, 128 bits
  localparam int DESC_VALID_BIT = 0;
  localparam int DESC_GEN_LSB = 1;         // 3 bits
  localparam int DESC_KEYBYTE_LSB = 4;     // 8 bits
  localparam int DESC_READ_BIT = 12;
  localparam int DESC_WRITE_BIT = 13;
  localparam int DESC_BASE_LSB = 14;       // 48 bits
  localparam int DESC_LENGTH_LSB = 62;     // 32 bits
  localparam int DESC_ROOT_LSB = 94;       // 32 bits, 4 KiB frame

  // CACHE WAY ENTRY, 64 bits
  localparam int WAY_VALID_BIT = 0;
  localparam int WAY_GEN_LSB = 1;          // 3 bits
  localparam int WAY_KEY_LSB = 4;          // 8 bits
  localparam int WAY_PAGE_LSB = 12;        // 20 bits
  localparam int WAY_FRAME_LSB = 32;       // 32 bits

  // MANAGEMENT COMMANDS ON THE SLICE BUS
  localparam logic [1:0] MGMT_WRITE_DESC = 2'd1;
  localparam logic [1:0] MGMT_INVALIDATE = 2'd2;

  // STATISTICS PULSES
  localparam int STAT_HIT = 0;
  localparam int STAT_MISS = 1;
  localparam int STAT_WALK = 2;
  localparam int STAT_ERROR = 3;

endpackage
