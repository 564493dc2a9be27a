// Sensillum-WGD shared definitions
package wgd_pkg;

  // block sizes
  localparam int QUEUES = 8;
  localparam int RING = 16;
  localparam int CORES = 16;
  localparam int LANE_CORES = 8;
  localparam int RECORDS = 64;
  localparam int REG_SEGMENTS = 32;
  localparam int SHM_SEGMENTS = 64;
  localparam int CMP_CREDITS = 4;
  localparam int LAUNCH_SLOTS = 10;
  localparam int DISPATCHES = QUEUES * RING;

  // field widths
  localparam int REG_NEED_BITS = 8;
  localparam int SHM_NEED_BITS = 7;
  localparam int WAVE_BITS = 5;
  localparam int SUM_BITS = 11;

  // decoded dispatch packet
  typedef struct packed {
    logic [15:0] descriptor;
    logic [15:0] size_x;
    logic [15:0] size_y;
    logic [15:0] size_z;
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] origin_z;
    logic [REG_NEED_BITS-1:0] reg_need;
    logic [SHM_NEED_BITS-1:0] shm_need;
    logic [WAVE_BITS-1:0] waves;
    logic barrier;
  } packet_t;

  // workgroup or abort token from the walker
  typedef struct packed {
    logic [2:0] queue;
    logic [3:0] slot;
    logic epoch;
    logic last;
    logic abort;
    logic [15:0] descriptor;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    logic [REG_NEED_BITS-1:0] reg_need;
    logic [SHM_NEED_BITS-1:0] shm_need;
    logic [WAVE_BITS-1:0] waves;
    logic barrier;
  } workgroup_t;

  // allocation record field positions
  localparam int RECORD_REG_BASE = 0;
  localparam int RECORD_REG_SIZE = 8;
  localparam int RECORD_SHM_BASE = 16;
  localparam int RECORD_SHM_SIZE = 24;
  localparam int RECORD_WAVES = 32;
  localparam int RECORD_BARRIER = 40;
  localparam int RECORD_DISPATCH = 48;

  // in-flight word field positions
  localparam int INFLIGHT_RETIRED = 0;
  localparam int INFLIGHT_LAUNCHED = 16;
  localparam int INFLIGHT_CLOSED = 32;

  // register offsets
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_PRIORITY = 8'h04;
  localparam logic [7:0] ADDR_CORE_ENABLE = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_CORE_IDLE = 8'h10;
  localparam logic [7:0] ADDR_BLOCK_INFO = 8'h14;
  localparam logic [7:0] ADDR_QUEUE_STATE = 8'h20;
  localparam logic [7:0] ADDR_CORE_TOTALS = 8'h40;
  localparam logic [7:0] ADDR_CORE_FREE = 8'h80;

  // status flag positions
  localparam int FLAG_FRAMING = 0;
  localparam int FLAG_OVERFLOW = 1;
  localparam int FLAG_GRID = 2;
  localparam int FLAG_NEEDS = 3;
  localparam int FLAG_ABORTED = 4;
  localparam int FLAG_STRAY = 5;
  localparam int FLAG_ALLOC_MISS = 6;
  localparam int FLAG_REFUSED = 7;

endpackage
