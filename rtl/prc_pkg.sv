// Sizes shared by the Smew-PRC units.
package prc_pkg;

  localparam int LANES = 16;            // scenario lanes, one per scenario
  localparam int ENTRIES = 8;           // in-flight account file
  localparam int SLOTS = 8;             // decisions in flight or queued

  localparam int ROW_BITS = 384;        // account row over three 128-bit parts
  localparam int RISK_BITS = 192;       // risk row over three 64-bit parts
  localparam int CREDIT_ROW_BITS = 256;

  localparam int LIMIT_LSB = 352;
  localparam int TIER_LSB = 374;

endpackage
