// Chip top: signal and supply pads around the core
module altaya_wfd (
  input  wire rc_clk,
  input  wire [11:0] rc_data,
  input  wire [7:0] rc_wobble,
  output wire out_clk,
  output wire [7:0] out_data,
  output wire out_valid,
  output wire out_first,
  output wire out_last,
  output wire out_erasure,
  output wire out_kind,
  input  wire core_clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire scan_en,
  input  wire ring_clk,
  input  wire ring_frame,
  input  wire ring_din,
  output wire ring_dout,
  output wire ring_irq
);

  // Input pad nets
  // The simulator rejects a top input on the pad's inout pin, so every input
  // reaches its pad through an alias net, which synthesis merges again.
  wire rc_clk_pad;
  wire [11:0] rc_data_pad;
  wire [7:0] rc_wobble_pad;
  wire core_clk_pad;
  wire rst_n_pad;
  wire test_mode_pad;
  wire scan_en_pad;
  wire ring_clk_pad;
  wire ring_frame_pad;
  wire ring_din_pad;

  assign rc_clk_pad = rc_clk;
  assign rc_data_pad = rc_data;
  assign rc_wobble_pad = rc_wobble;
  assign core_clk_pad = core_clk;
  assign rst_n_pad = rst_n;
  assign test_mode_pad = test_mode;
  assign scan_en_pad = scan_en;
  assign ring_clk_pad = ring_clk;
  assign ring_frame_pad = ring_frame;
  assign ring_din_pad = ring_din;

  // Core-side nets
  logic rc_clk_core;
  logic [11:0] rc_data_core;
  logic [7:0] rc_wobble_core;
  logic out_clk_core;
  logic [7:0] out_data_core;
  logic out_valid_core;
  logic out_first_core;
  logic out_last_core;
  logic out_erasure_core;
  logic out_kind_core;
  logic core_clk_core;
  logic rst_n_core;
  logic test_mode_core;
  logic scan_en_core;
  logic ring_clk_core;
  logic ring_frame_core;
  logic ring_din_core;
  logic ring_dout_core;
  logic ring_irq_core;
  logic ring_irq_n_core;

  // South signal pads
  sg13g2_IOPadIn pad_rc_clk (.pad (rc_clk_pad), .p2c (rc_clk_core));
  sg13g2_IOPadIn pad_rc_data_11 (.pad (rc_data_pad[11]), .p2c (rc_data_core[11]));
  sg13g2_IOPadIn pad_rc_data_10 (.pad (rc_data_pad[10]), .p2c (rc_data_core[10]));
  sg13g2_IOPadIn pad_rc_data_9 (.pad (rc_data_pad[9]), .p2c (rc_data_core[9]));
  sg13g2_IOPadIn pad_rc_data_8 (.pad (rc_data_pad[8]), .p2c (rc_data_core[8]));
  sg13g2_IOPadIn pad_rc_data_7 (.pad (rc_data_pad[7]), .p2c (rc_data_core[7]));
  sg13g2_IOPadIn pad_rc_data_6 (.pad (rc_data_pad[6]), .p2c (rc_data_core[6]));
  sg13g2_IOPadIn pad_rc_data_5 (.pad (rc_data_pad[5]), .p2c (rc_data_core[5]));
  sg13g2_IOPadIn pad_rc_data_4 (.pad (rc_data_pad[4]), .p2c (rc_data_core[4]));
  sg13g2_IOPadIn pad_rc_data_3 (.pad (rc_data_pad[3]), .p2c (rc_data_core[3]));
  sg13g2_IOPadIn pad_rc_data_2 (.pad (rc_data_pad[2]), .p2c (rc_data_core[2]));
  sg13g2_IOPadIn pad_rc_data_1 (.pad (rc_data_pad[1]), .p2c (rc_data_core[1]));
  sg13g2_IOPadIn pad_rc_data_0 (.pad (rc_data_pad[0]), .p2c (rc_data_core[0]));
  sg13g2_IOPadIn pad_rc_wobble_7 (.pad (rc_wobble_pad[7]), .p2c (rc_wobble_core[7]));
  sg13g2_IOPadIn pad_rc_wobble_6 (.pad (rc_wobble_pad[6]), .p2c (rc_wobble_core[6]));
  sg13g2_IOPadIn pad_rc_wobble_5 (.pad (rc_wobble_pad[5]), .p2c (rc_wobble_core[5]));
  sg13g2_IOPadIn pad_rc_wobble_4 (.pad (rc_wobble_pad[4]), .p2c (rc_wobble_core[4]));
  sg13g2_IOPadIn pad_rc_wobble_3 (.pad (rc_wobble_pad[3]), .p2c (rc_wobble_core[3]));
  sg13g2_IOPadIn pad_rc_wobble_2 (.pad (rc_wobble_pad[2]), .p2c (rc_wobble_core[2]));
  sg13g2_IOPadIn pad_rc_wobble_1 (.pad (rc_wobble_pad[1]), .p2c (rc_wobble_core[1]));
  sg13g2_IOPadIn pad_rc_wobble_0 (.pad (rc_wobble_pad[0]), .p2c (rc_wobble_core[0]));

  // East signal pads
  sg13g2_IOPadOut16mA pad_out_clk (.pad (out_clk), .c2p (out_clk_core));
  sg13g2_IOPadOut16mA pad_out_data_7 (.pad (out_data[7]), .c2p (out_data_core[7]));
  sg13g2_IOPadOut16mA pad_out_data_6 (.pad (out_data[6]), .c2p (out_data_core[6]));
  sg13g2_IOPadOut16mA pad_out_data_5 (.pad (out_data[5]), .c2p (out_data_core[5]));
  sg13g2_IOPadOut16mA pad_out_data_4 (.pad (out_data[4]), .c2p (out_data_core[4]));
  sg13g2_IOPadOut16mA pad_out_data_3 (.pad (out_data[3]), .c2p (out_data_core[3]));
  sg13g2_IOPadOut16mA pad_out_data_2 (.pad (out_data[2]), .c2p (out_data_core[2]));
  sg13g2_IOPadOut16mA pad_out_data_1 (.pad (out_data[1]), .c2p (out_data_core[1]));
  sg13g2_IOPadOut16mA pad_out_data_0 (.pad (out_data[0]), .c2p (out_data_core[0]));
  sg13g2_IOPadOut16mA pad_out_valid (.pad (out_valid), .c2p (out_valid_core));
  sg13g2_IOPadOut16mA pad_out_first (.pad (out_first), .c2p (out_first_core));
  sg13g2_IOPadOut16mA pad_out_last (.pad (out_last), .c2p (out_last_core));
  sg13g2_IOPadOut16mA pad_out_erasure (.pad (out_erasure), .c2p (out_erasure_core));
  sg13g2_IOPadOut16mA pad_out_kind (.pad (out_kind), .c2p (out_kind_core));

  // North signal pads
  sg13g2_IOPadIn pad_core_clk (.pad (core_clk_pad), .p2c (core_clk_core));
  sg13g2_IOPadIn pad_rst_n (.pad (rst_n_pad), .p2c (rst_n_core));
  sg13g2_IOPadIn pad_test_mode (.pad (test_mode_pad), .p2c (test_mode_core));
  sg13g2_IOPadIn pad_scan_en (.pad (scan_en_pad), .p2c (scan_en_core));
  sg13g2_IOPadIn pad_ring_clk (.pad (ring_clk_pad), .p2c (ring_clk_core));
  sg13g2_IOPadIn pad_ring_frame (.pad (ring_frame_pad), .p2c (ring_frame_core));
  sg13g2_IOPadIn pad_ring_din (.pad (ring_din_pad), .p2c (ring_din_core));
  sg13g2_IOPadOut16mA pad_ring_dout (.pad (ring_dout), .c2p (ring_dout_core));

  // Interrupt pin, active low
  assign ring_irq_n_core = ~ring_irq_core;
  sg13g2_IOPadOut16mA pad_ring_irq (.pad (ring_irq), .c2p (ring_irq_n_core));

  // Core supply pads
  (* keep *) sg13g2_IOPadVdd pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_west_1 ();

  // I/O supply pads
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_west_1 ();

  wfd_core #(
    .CHANNEL_BITS (24)
  ) core (
    .rc_clk      (rc_clk_core),
    .rc_data     (rc_data_core),
    .rc_wobble   (rc_wobble_core),
    .out_clk     (out_clk_core),
    .out_data    (out_data_core),
    .out_valid   (out_valid_core),
    .out_first   (out_first_core),
    .out_last    (out_last_core),
    .out_erasure (out_erasure_core),
    .out_kind    (out_kind_core),
    .core_clk    (core_clk_core),
    .rst_n       (rst_n_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .ring_clk    (ring_clk_core),
    .ring_frame  (ring_frame_core),
    .ring_din    (ring_din_core),
    .ring_dout   (ring_dout_core),
    .ring_irq    (ring_irq_core)
  );

endmodule
