package lugger_ise_pkg;

  // sizing
  parameter int NUM_LANES = 4;
  parameter int NUM_CHANNELS = 4;
  parameter int NUM_CONTEXTS = 64;
  parameter int CONTEXT_BITS = 6;
  parameter int SCAN_CHAINS = 64;

  // prefetch buffer ring
  parameter int BLOCK_SLOTS = 256;
  parameter int SLOT_BITS = 8;
  parameter int BLOCK_BITS = 512;

  // read master
  parameter int INDEX_BURSTS = 32;
  parameter int REFILLS = 4;
  parameter int REFILL_ID_BASE = 32;

  // write channels
  parameter int QUEUE_DEPTH = 4;
  parameter int TRACK_DEPTH = 32;
  parameter int WRITE_NUMBER_BITS = 12;

  // status bits of a completion
  parameter int STATUS_HEADER = 0;
  parameter int STATUS_KEY_MISSING = 1;
  parameter int STATUS_PERMISSION = 2;
  parameter int STATUS_ALIGN = 3;
  parameter int STATUS_BOUND = 4;
  parameter int STATUS_INDEX = 5;
  parameter int STATUS_WRITE = 6;
  parameter int STATUS_FRAMING = 7;

endpackage
