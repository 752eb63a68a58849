// Bearing error monitor

`timescale 1ns/1ps

module bearing_error_watch;

  localparam real LIMIT_DEG = 3.0;
  localparam int MAX_BURSTS = 32;
  localparam bit [7:0] FIFO_READ = 8'h87;
  localparam bit [31:0] EMPTY_WORD = 32'h7FFF_FFFF;

  // True bearings of the case, {carrier, azimuth, elevation} in hundredths of a degree
  bit [39:0] truth [0:MAX_BURSTS-1];
  bit truth_used [0:MAX_BURSTS-1];
  int bursts = 0;
  bit active = 0;

  int matched = 0;
  int valid_words = 0;
  real worst = 0.0;
  bit over_pending = 0;
  string over_reason;

  // FIFO reads seen on the pins
  int edge_count;
  bit [7:0] command;
  bit [31:0] chip_word;

  // Load the case's truth file, if it has one
  initial begin
    string path;
    int handle;
    #0.5;
    path = {chip_tb.bench.case_root, "/", chip_tb.bench.case_name, "/truth.hex"};
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      for (int i = 0; i < MAX_BURSTS; i++) begin
        truth[i] = '1;
        truth_used[i] = 0;
      end
      $readmemh(path, truth);
      while (bursts < MAX_BURSTS && truth[bursts][39:32] != 8'hFF)
        bursts++;
      if (bursts == 0)
        chip_tb.bench.fail($sformatf("bearing error: %s holds no bearing", path));
      else
        active = 1;
    end
  end

  always @(negedge chip_tb.bench.spi_cs_n)
    edge_count = 0;

  always @(posedge chip_tb.bench.spi_sck)
    if (chip_tb.bench.spi_cs_n === 1'b0) begin
      edge_count++;
      if (edge_count <= 8)
        command = {command[6:0], chip_tb.bench.spi_mosi === 1'b1};

      // Take a word once the edge that pops it has come
      if (active && command == FIFO_READ && edge_count >= 48 && (edge_count - 48) % 32 == 0)
        take(chip_word);
    end

  // Sample spi_miso in the middle of each bit, away from the edge that launches it
  always @(negedge chip_tb.bench.spi_sck)
    if (chip_tb.bench.spi_cs_n === 1'b0 && edge_count >= 16)
      chip_word = {chip_word[30:0], chip_tb.bench.spi_miso === 1'b1};

  // Fail after the transfer, so that a word mismatch in the same read is reported first
  always @(posedge chip_tb.bench.spi_cs_n)
    if (over_pending) begin
      #1.0;
      chip_tb.bench.fail(over_reason);
    end

  function automatic real wrap(input real degrees);
    real angle;
    angle = degrees;
    while (angle > 180.0)
      angle -= 360.0;
    while (angle <= -180.0)
      angle += 360.0;
    return angle;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  task automatic take(input bit [31:0] word);
    int carrier;
    int at;
    real azimuth;
    real elevation;
    real true_azimuth;
    real true_elevation;
    real error;
    if (word == EMPTY_WORD || word[31] || word[27:26] != 2'b01)
      return;
    carrier = word[30:28];
    at = -1;
    for (int i = 0; i < bursts && at < 0; i++)
      if (!truth_used[i] && truth[i][39:32] == carrier)
        at = i;
    if (at < 0) begin
      chip_tb.bench.fail($sformatf("bearing error: bearing word %08h on carrier %0d has no true bearing left",
                                   word, carrier));
      return;
    end
    truth_used[at] = 1;
    matched++;

    azimuth = real'(word[24:15]) * 360.0 / 1024.0;
    elevation = real'(word[14:7]) * 90.0 / 256.0;
    true_azimuth = real'(truth[at][31:16]) / 100.0;
    true_elevation = real'(truth[at][15:0]) / 100.0;

    // Azimuth has no meaning near broadside
    error = magnitude(elevation - true_elevation);
    if (true_elevation < 85.0 && magnitude(wrap(azimuth - true_azimuth)) > error)
      error = magnitude(wrap(azimuth - true_azimuth));

    if (word[25]) begin
      valid_words++;
      if (error > worst)
        worst = error;
      chip_tb.bench.note($sformatf("bearing error: carrier %0d at %0.1f/%0.1f, true %0.1f/%0.1f, %0.2f degrees off",
                                   carrier, azimuth, elevation, true_azimuth, true_elevation, error));
      if (error > LIMIT_DEG && !over_pending) begin
        over_pending = 1;
        over_reason = $sformatf("bearing error: carrier %0d bearing %08h is %0.2f degrees off, above %0.1f",
                                carrier, word, error, LIMIT_DEG);
        chip_tb.bench.note(over_reason);
      end
    end else begin
      chip_tb.bench.note($sformatf("bearing error: carrier %0d bearing %08h has no valid bit, left out",
                                   carrier, word));
    end

    if (matched == bursts) begin
      if (valid_words == 0)
        chip_tb.bench.fail("bearing error: no bearing word of the case has valid set");
      else
        $display("FIGURE bearing_error_deg %0.2f", worst);
    end
  endtask

endmodule
