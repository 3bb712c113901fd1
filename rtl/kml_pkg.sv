// Kimberlite-MLM shared types and constants
package kml_pkg;

  // Build options
  parameter int RULES = 12;
  parameter int CHANNELS = 256;
  parameter int BUNDLES = 64;
  parameter int HOLD_DEPTH = 512;
  parameter int VERDICT_QUEUE_DEPTH = 16;

  // Identification register value ("KML" and revision 1)
  parameter logic [31:0] ID_VALUE = 32'h4B4D_4C01;

  // Frame status carried by the descriptor and the verdict
  typedef enum logic [2:0] {
    STATUS_FRAGMENT = 3'd0,
    STATUS_NOT_MP = 3'd1,
    STATUS_FCS_ERROR = 3'd2,
    STATUS_ABORT = 3'd3,
    STATUS_FORMAT_ERROR = 3'd4,
    STATUS_UNMAPPED = 3'd5
  } frame_status_t;

  // Verdict actions
  typedef enum logic [2:0] {
    ACTION_PASS = 3'd0,
    ACTION_DROP = 3'd1,
    ACTION_DUPLICATE = 3'd2,
    ACTION_HOLD = 3'd3,
    ACTION_DISCARD = 3'd4
  } action_t;

  // Rule action field
  typedef enum logic [1:0] {
    RULE_DROP = 2'd0,
    RULE_DUPLICATE = 2'd1,
    RULE_DELAY = 2'd2
  } rule_action_t;

  // Fragment classes, also the row offset of a class in S0 and S1
  typedef enum logic [1:0] {
    CLASS_IN_ORDER = 2'd0,
    CLASS_REORDERED = 2'd1,
    CLASS_DUPLICATE = 2'd2,
    CLASS_LATE = 2'd3
  } fragment_class_t;

  // S2 counters, the row offset within a bundle
  typedef enum logic [1:0] {
    EVENT_LOSS = 2'd0,
    EVENT_TIMEOUT = 2'd1,
    EVENT_FCS_ERROR = 2'd2,
    EVENT_FORMAT_ERROR = 2'd3
  } event_kind_t;

  // Fragment descriptor, 64 bits
  typedef struct packed {
    logic [7:0] reserved;
    logic mapped;
    frame_status_t status;
    logic [7:0] channel;
    logic [5:0] bundle;
    logic short_format;
    logic begin_flag;
    logic end_flag;
    logic [10:0] length;
    logic [23:0] sequence_number;
  } descriptor_t;

  // Verdict link word, 64 bits
  typedef struct packed {
    logic release_flag;
    action_t action;
    frame_status_t status;
    logic rule_hit;
    logic [4:0] rule;
    logic [8:0] slot;
    logic [7:0] channel;
    logic [5:0] bundle;
    logic short_format;
    logic begin_flag;
    logic end_flag;
    logic spare;
    logic [23:0] sequence_number;
  } verdict_t;

endpackage
