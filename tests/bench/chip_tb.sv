// Chip testbench with the bearing error monitor

module chip_tb;

  conversano_tb bench ();

  bearing_error_watch bearing_error ();

endmodule
