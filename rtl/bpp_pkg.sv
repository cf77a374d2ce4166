package bpp_pkg;

  // lanes per partition, 16 or 32
  parameter int LANES = 16;

  parameter int HYPS_PER_GROUP = LANES / 4;
  parameter int GROUPS = 16 / HYPS_PER_GROUP;
  parameter int SLOT_CYCLES = 4160 * 32 / LANES;
  parameter int SQUARERS = LANES / 16;
  parameter int LEAD_CYCLES = 8;

  // queue, fifo and row cache
  parameter int CACHE_ROWS = 6;
  parameter int QUEUE_DEPTH = 8;
  parameter int FIFO_DEPTH = 8;

  // correlation widths
  parameter int PRODUCT_BITS = 9;
  parameter int SUM_BITS = 15;
  parameter int POWER_BITS = 30;
  parameter int NUMBER_BITS = 16;
  parameter int RESULT_BITS = 175;

endpackage
