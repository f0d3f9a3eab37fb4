// Babbitt-LAP sizes
package lap_pkg;

  // load queue and chains
  parameter int SLOTS = 128;
  parameter int SLOT_BITS = $clog2(SLOTS);
  parameter int CHAINS = 16;
  parameter int CHAIN_BITS = $clog2(CHAINS);
  parameter int TAG_BITS = 6;

  // replay
  parameter int REPLAY_DEPTH = 32;

  // trainer
  parameter int WINDOW_DEPTH = 8;
  parameter int BUFFER_DEPTH = 10;
  parameter int AGE_LIMIT = 15;

  // correlation table
  parameter int BANKS = 8;
  parameter int BANK_BITS = $clog2(BANKS);
  parameter int ROWS = 256;
  parameter int ROW_BITS = $clog2(ROWS);

  // hop queue
  parameter int HOP_QUEUE_DEPTH = 4;

endpackage
