package epd_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int SOLVE_MACS = (LANES > 4) ? 2 : 1;
  localparam int MAX_GROUPS = 8;
  localparam int PANELS = 4;
  localparam int ANTENNAS = 32;
  localparam int LAYERS = 8;
  localparam int GRAM_ENTRIES = 36;
  localparam int SUBCARRIERS_PER_GROUP = 48;
  localparam int SYMBOLS_PER_SLOT = 14;

  // fixed-point formats
  localparam int SAMPLE_BITS = 12;
  localparam int CHAN_BITS = 16;
  localparam int ACC_BITS = 40;
  localparam int PSUM_BITS = 32;
  localparam int GRAM_LINK_SHIFT = 8;
  localparam int MF_LINK_SHIFT = 4;

  // scan chains per level and clock domain, from the synthesized flop counts
  localparam int PANEL_CORE_CHAINS = 5;
  localparam int PANEL_FH_CHAINS = 1;
  localparam int PANEL_CHAINS = PANEL_CORE_CHAINS + PANEL_FH_CHAINS;
  localparam int NODE_CORE_CHAINS = 26;
  localparam int NODE_CFG_CHAINS = 1;
  localparam int NODE_OWN_CHAINS = NODE_CORE_CHAINS + NODE_CFG_CHAINS;
  localparam int NODE_CHAINS = NODE_OWN_CHAINS + PANELS * PANEL_CHAINS;

endpackage
