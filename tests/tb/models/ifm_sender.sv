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

  // Faults on request, each on the next frame: a payload bit flipped under
  // its CRC, a wrong sync byte under a CRC that matches it, and one extra UI
  // before the frame, which moves every later frame boundary. A pause stops
  // the clock at the next frame boundary.
  bit  crc_fault_next  = 1'b0;
  bit  sync_fault_next = 1'b0;
  bit  slip_next       = 1'b0;
  bit  pause_next      = 1'b0;
  int  crc_faults      = 0;
  int  sync_faults     = 0;
  int  slips           = 0;

  function automatic logic [127:0] with_crc(input logic [127:0] frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 127; i >= 16; i--) begin
      logic feedback;
      feedback = frame[i] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return {frame[127:16], crc};
  endfunction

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

  task automatic send_ui(input logic [3:0] nibble);
    real length;
    wait (clock_running);
    if (ui_start < 0.0 || $realtime > ui_start + 1.0) ui_start = $realtime;
    length = ui_length(ui_start);
    ifm_data = nibble;
    #((ui_start + clock_offset_ps - $realtime) * 1ps) ifm_clk = ~ifm_clk;
    ui_start += length;
    #((ui_start - $realtime) * 1ps);
  endtask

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
      if (pause_next) begin
        pause_next = 1'b0;
        clock_running = 1'b0;
      end
      live = frames_running && frames.size() > 0;
      frame = live ? frames[index] : '0;
      if (live && crc_fault_next) begin
        crc_fault_next = 1'b0;
        crc_faults++;
        frame[40] = !frame[40];
      end
      if (live && sync_fault_next) begin
        sync_fault_next = 1'b0;
        sync_faults++;
        frame = with_crc({frame[127:120] ^ 8'h0F, frame[119:0]});
      end
      if (slip_next) begin
        slip_next = 1'b0;
        slips++;
        send_ui(ifm_data);
      end
      for (int k = 0; k < 32; k++) send_ui(frame[127 - 4 * k -: 4]);
      if (live) begin
        frames_sent++;
        index = (index + 1) % frames.size();
      end
    end
  end

endmodule
