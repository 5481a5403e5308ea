// Interferometer sender: 4 data pairs and a forwarded clock, frames from ifm.hex
`timescale 1ps/1ps
module ifm_sender #(
  parameter real UI_PS = 3125.0
) (
  output logic       ifm_clk,
  output logic [3:0] ifm_data
);

  real ppm              = 0.0;
  real wander_ppm       = 0.0;
  real wander_period_ps = 30.0e6;
  real clock_offset_ps  = UI_PS / 2.0;
  bit  clock_running    = 1'b1;
  bit  frames_running   = 1'b1;

  int  frames_sent = 0;

  logic [127:0] frames [$];

  task automatic load(input string path, output bit ok);
    int fd;
    logic [127:0] frame;
    string line;
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ifm_sender: cannot open %s", path);
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 32) continue;
      if ($sscanf(line, "%h", frame) != 1) begin
        $display("ifm_sender: bad line in %s: %s", path, line);
        $fclose(fd);
        return;
      end
      frames.push_back(frame);
    end
    $fclose(fd);
    ok = frames.size() > 0;
    if (!ok) $display("ifm_sender: %s holds no frames", path);
  endtask

  // Edges go out at their exact times rounded to the picosecond, and the
  // exact time runs on in fractions, so small offsets keep their mean. After
  // a stopped clock it starts again from the present.
  realtime ui_start = -1.0;

  function automatic real ui_length(input realtime now);
    real offset;
    offset = ppm + wander_ppm * $sin(2.0 * 3.14159265358979 * now / wander_period_ps);
    return UI_PS * (1.0 + offset * 1.0e-6);
  endfunction

  initial begin
    ifm_clk = 1'b0;
    ifm_data = '0;
  end

  // Nibble k of a frame goes out in UI k, pair p carrying its bit p. A
  // stopped clock freezes both clock and data, stopped frames leave the data
  // pairs low under a running clock.
  initial begin
    int index;
    index = 0;
    #(1ps);
    forever begin
      logic [127:0] frame;
      bit live;
      live = frames_running && frames.size() > 0;
      frame = live ? frames[index] : '0;
      for (int k = 0; k < 32; k++) begin
        real length;
        wait (clock_running);
        if (ui_start < 0.0 || $realtime > ui_start + 1.0) ui_start = $realtime;
        length = ui_length(ui_start);
        ifm_data = frame[127 - 4 * k -: 4];
        #((ui_start + clock_offset_ps - $realtime) * 1ps) ifm_clk = ~ifm_clk;
        ui_start += length;
        #((ui_start - $realtime) * 1ps);
      end
      if (live) begin
        frames_sent++;
        index = (index + 1) % frames.size();
      end
    end
  end

endmodule
