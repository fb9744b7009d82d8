// ------------------------------------------------------------------
// rlm_pkg.sv
// Shared types and constants of the rlm block
// ------------------------------------------------------------------

package rlm_pkg;

  // Configuration applied over APB and taken by ingest
  typedef struct packed {
    logic [8:0]  own_pci;
    logic [7:0]  seq_offset;
    logic [8:0]  n1_pci;
    logic        n1_en;
    logic [8:0]  n2_pci;
    logic        n2_en;
    logic [7:0]  reps;
    logic [6:0]  loop_gain;
    logic [15:0] eesm_scale;
    logic [15:0] eesm_beta;
    logic [15:0] qin;
    logic [15:0] qout;
  } cfg_t;

  localparam cfg_t CFG_DEFAULT = '{
    own_pci:    9'd0,
    seq_offset: 8'd0,
    n1_pci:     9'd0,
    n1_en:      1'b0,
    n2_pci:     9'd0,
    n2_en:      1'b0,
    reps:       8'd0,
    loop_gain:  7'd18,
    eesm_scale: 16'd3940,
    eesm_beta:  16'd266,
    qin:        16'd1311,
    qout:       16'd6554
  };

  // Window configuration loaded by the dsp units from the configuration words
  typedef struct packed {
    logic [8:0]  own_pci;
    logic [8:0]  n1_pci;
    logic        n1_en;
    logic [8:0]  n2_pci;
    logic        n2_en;
    logic [7:0]  reps;
    logic [6:0]  loop_gain;
    logic [15:0] eesm_scale;
    logic [15:0] eesm_beta;
    logic [15:0] qin;
    logic [15:0] qout;
    logic [3:0]  gen;
  } wcfg_t;

  // Buffer word kinds
  localparam logic [1:0] KIND_OWN    = 2'd0;
  localparam logic [1:0] KIND_NBR1   = 2'd1;
  localparam logic [1:0] KIND_NBR2   = 2'd2;
  localparam logic [1:0] KIND_HEADER = 2'd3;

  // Configuration words after a window-start header
  localparam int CFG_WORDS = 6;

endpackage
