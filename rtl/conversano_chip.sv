// Conversano-USBL chip with its pad ring

module conversano_chip #(
  parameter int NUM_LANES = 4
) (
  input  wire [7:0] adc_data,
  output wire       adc_bclk,
  output wire       adc_frame,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       rst_n,
  input  wire       clk,
  input  wire       tclk,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  wire [7:0] core_adc_data;
  wire       core_adc_bclk;
  wire       core_adc_frame;
  wire       core_spi_sck;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_irq;
  wire       core_rst_n;
  wire       core_clk;
  wire       core_tclk;
  wire       core_test_mode;
  wire       core_scan_en;
  wire [7:0] core_scan_in;
  wire [7:0] core_scan_out;

  // Pass each input to its pad through a net of its own: the kit's pad model declares the pad
  // pin inout, which a simulator may refuse to join to an input port.
  wire [7:0] adc_data_pad;
  wire       spi_sck_pad;
  wire       spi_cs_n_pad;
  wire       spi_mosi_pad;
  wire       rst_n_pad;
  wire       clk_pad;
  wire       tclk_pad;
  wire       test_mode_pad;
  wire       scan_en_pad;
  wire [7:0] scan_in_pad;

  assign adc_data_pad = adc_data;
  assign spi_sck_pad = spi_sck;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign rst_n_pad = rst_n;
  assign clk_pad = clk;
  assign tclk_pad = tclk;
  assign test_mode_pad = test_mode;
  assign scan_en_pad = scan_en;
  assign scan_in_pad = scan_in;

  // Pads are numbered clockwise along each side: north from west to east, east from
  // north to south, south from east to west and west from south to north.

  // North side
  (* keep *) sg13g2_IOPadIOVss u_north_01_iovss ();
  sg13g2_IOPadIn u_north_02_rst_n (.pad(rst_n_pad), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadVdd u_north_03_vdd ();
  (* keep *) sg13g2_IOPadVss u_north_04_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_north_05_iovdd ();
  sg13g2_IOPadIn u_north_06_spi_sck (.pad(spi_sck_pad), .p2c(core_spi_sck));
  sg13g2_IOPadIn u_north_07_spi_cs_n (.pad(spi_cs_n_pad), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadIOVss u_north_08_iovss ();
  sg13g2_IOPadIn u_north_09_spi_mosi (.pad(spi_mosi_pad), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_north_10_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  (* keep *) sg13g2_IOPadIOVdd u_north_11_iovdd ();
  sg13g2_IOPadOut16mA u_north_12_irq (.pad(irq), .c2p(core_irq));
  (* keep *) sg13g2_IOPadVdd u_north_13_vdd ();
  (* keep *) sg13g2_IOPadVss u_north_14_vss ();
  (* keep *) sg13g2_IOPadIOVss u_north_15_iovss ();

  // East side
  (* keep *) sg13g2_IOPadIOVdd u_east_01_iovdd ();
  sg13g2_IOPadIn u_east_02_tclk (.pad(tclk_pad), .p2c(core_tclk));
  sg13g2_IOPadIn u_east_03_test_mode (.pad(test_mode_pad), .p2c(core_test_mode));
  sg13g2_IOPadIn u_east_04_scan_en (.pad(scan_en_pad), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadVdd u_east_05_vdd ();
  sg13g2_IOPadIn u_east_06_scan_in_0 (.pad(scan_in_pad[0]), .p2c(core_scan_in[0]));
  sg13g2_IOPadIn u_east_07_scan_in_1 (.pad(scan_in_pad[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadVss u_east_08_vss ();
  sg13g2_IOPadIn u_east_09_scan_in_2 (.pad(scan_in_pad[2]), .p2c(core_scan_in[2]));
  sg13g2_IOPadIn u_east_10_scan_in_3 (.pad(scan_in_pad[3]), .p2c(core_scan_in[3]));
  sg13g2_IOPadIn u_east_11_scan_in_4 (.pad(scan_in_pad[4]), .p2c(core_scan_in[4]));
  (* keep *) sg13g2_IOPadVdd u_east_12_vdd ();
  sg13g2_IOPadIn u_east_13_scan_in_5 (.pad(scan_in_pad[5]), .p2c(core_scan_in[5]));
  sg13g2_IOPadIn u_east_14_scan_in_6 (.pad(scan_in_pad[6]), .p2c(core_scan_in[6]));
  sg13g2_IOPadIn u_east_15_scan_in_7 (.pad(scan_in_pad[7]), .p2c(core_scan_in[7]));

  // South side
  (* keep *) sg13g2_IOPadIOVss u_south_01_iovss ();
  sg13g2_IOPadOut16mA u_south_02_scan_out_7 (.pad(scan_out[7]), .c2p(core_scan_out[7]));
  sg13g2_IOPadOut16mA u_south_03_scan_out_6 (.pad(scan_out[6]), .c2p(core_scan_out[6]));
  (* keep *) sg13g2_IOPadVss u_south_04_vss ();
  sg13g2_IOPadOut16mA u_south_05_scan_out_5 (.pad(scan_out[5]), .c2p(core_scan_out[5]));
  sg13g2_IOPadOut16mA u_south_06_scan_out_4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  (* keep *) sg13g2_IOPadIOVdd u_south_07_iovdd ();
  sg13g2_IOPadIn u_south_08_clk (.pad(clk_pad), .p2c(core_clk));
  (* keep *) sg13g2_IOPadVdd u_south_09_vdd ();
  sg13g2_IOPadOut16mA u_south_10_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  sg13g2_IOPadOut16mA u_south_11_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  (* keep *) sg13g2_IOPadVss u_south_12_vss ();
  sg13g2_IOPadOut16mA u_south_13_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  sg13g2_IOPadOut16mA u_south_14_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadIOVss u_south_15_iovss ();

  // West side
  (* keep *) sg13g2_IOPadIOVdd u_west_01_iovdd ();
  sg13g2_IOPadIn u_west_02_adc_data_0 (.pad(adc_data_pad[0]), .p2c(core_adc_data[0]));
  sg13g2_IOPadIn u_west_03_adc_data_1 (.pad(adc_data_pad[1]), .p2c(core_adc_data[1]));
  sg13g2_IOPadIn u_west_04_adc_data_2 (.pad(adc_data_pad[2]), .p2c(core_adc_data[2]));
  (* keep *) sg13g2_IOPadIOVss u_west_05_iovss ();
  sg13g2_IOPadIn u_west_06_adc_data_3 (.pad(adc_data_pad[3]), .p2c(core_adc_data[3]));
  sg13g2_IOPadIn u_west_07_adc_data_4 (.pad(adc_data_pad[4]), .p2c(core_adc_data[4]));
  (* keep *) sg13g2_IOPadIOVdd u_west_08_iovdd ();
  sg13g2_IOPadOut16mA u_west_09_adc_bclk (.pad(adc_bclk), .c2p(core_adc_bclk));
  sg13g2_IOPadOut16mA u_west_10_adc_frame (.pad(adc_frame), .c2p(core_adc_frame));
  (* keep *) sg13g2_IOPadIOVss u_west_11_iovss ();
  sg13g2_IOPadIn u_west_12_adc_data_5 (.pad(adc_data_pad[5]), .p2c(core_adc_data[5]));
  sg13g2_IOPadIn u_west_13_adc_data_6 (.pad(adc_data_pad[6]), .p2c(core_adc_data[6]));
  sg13g2_IOPadIn u_west_14_adc_data_7 (.pad(adc_data_pad[7]), .p2c(core_adc_data[7]));
  (* keep *) sg13g2_IOPadIOVdd u_west_15_iovdd ();

  conversano_core #(
    .NUM_LANES (NUM_LANES)
  ) u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .adc_data  (core_adc_data),
    .adc_bclk  (core_adc_bclk),
    .adc_frame (core_adc_frame),
    .spi_sck   (core_spi_sck),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .irq       (core_irq),
    .tclk      (core_tclk),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (core_scan_in),
    .scan_out  (core_scan_out)
  );

endmodule
