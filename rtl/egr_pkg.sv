// Shared sizes and encodings of the egress repacker.
package egr_pkg;

  // TRACKER
  localparam int TRACKER_DEPTH = 8;           // 8 to 24 accepted; 8 comes nearest the planned partition size
  localparam int TRACKER_INDEX_WIDTH = $clog2(TRACKER_DEPTH);

  // PORTS AND CLASSES
  localparam int INGRESS_PORTS = 32;
  localparam int PARTITIONS = 8;
  localparam int CLASS_P = 0;
  localparam int CLASS_NP = 1;
  localparam int CLASS_CPL = 2;

  // TLP SIZES
  localparam int MAX_TLP_DW = 72;             // 9 beats
  localparam int MAX_P_BEATS = 9;
  localparam int MAX_NP_BEATS = 2;
  localparam int MAX_CPL_BEATS = 9;
  localparam int MAX_DATA_CREDITS = 16;
  localparam int ROLLBACK_HDR_WIDTH = $clog2(TRACKER_DEPTH + 1);
  localparam int ROLLBACK_DATA_WIDTH = $clog2(TRACKER_DEPTH * MAX_DATA_CREDITS + 1);

  // STAGING REGIONS, IN BEATS
  localparam int P_REGION_BASE = 0;
  localparam int P_REGION_BEATS = 56;
  localparam int NP_REGION_BASE = 56;
  localparam int NP_REGION_BEATS = 16;
  localparam int CPL_REGION_BASE = 72;
  localparam int CPL_REGION_BEATS = 56;
  localparam int DESCRIPTOR_DEPTH = 8;        // per class
  localparam int SLOT_WIDTH = $clog2(DESCRIPTOR_DEPTH);

  // FLIT FORMAT
  localparam int FLIT_BEATS = 8;
  localparam int FLIT_TLP_DW = 59;
  localparam int REPLAY_FLITS = 32;
  localparam logic [15:0] MARKER_CODE = 16'h8100;   // upper half of a Flit Marker DW

  // CREDIT COUNTERS
  localparam int HDR_CREDIT_WIDTH = 8;
  localparam int DATA_CREDIT_WIDTH = 12;

endpackage
