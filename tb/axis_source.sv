`timescale 1ns/1fs

// AXI4-Stream source replaying a case's stream.hex
module axis_source #(
  parameter int DEPTH = 131072
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           starts,

  output logic         tvalid,
  input  logic         tready,
  output logic [127:0] tdata,
  output logic [2:0]   tdest,
  output logic         tuser,
  output logic         tlast
);

  // Bit 144 marks a line that the file did not fill
  logic [144:0] beats [DEPTH];

  real sample_delay_ns;
  bit  enable;
  bit  quiet;
  int  count;
  int  index;
  int  accepted;
  int  errors;
  bit  taken;

  logic [144:0] beat;
  logic         offer;
  logic [31:0]  noise;

  initial begin
    sample_delay_ns = 0.2;
    enable = 0;
    quiet = 0;
    count = 0;
    index = 0;
    accepted = 0;
    errors = 0;
    taken = 0;
    noise = 32'h2468_ACE1;
  end

  task automatic error(input string text);
    errors++;
    if (!quiet && errors <= 40)
      $display("ERROR %0.1f ns stream: %s", $realtime, text);
  endtask

  task automatic load(input string path, input int lines);
    int fd;

    for (int i = 0; i < DEPTH; i++)
      beats[i] = {1'b1, 144'd0};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    if (lines < 1 || lines >= DEPTH) begin
      error($sformatf("%s: line count %0d out of range", path, lines));
      return;
    end
    $readmemh(path, beats);
    for (int i = 0; i < lines; i++)
      if (beats[i][144]) begin
        error($sformatf("%s has %0d lines, expected %0d", path, i, lines));
        return;
      end
    if (!beats[lines][144])
      error($sformatf("%s has more than %0d lines", path, lines));
    count = lines;
  endtask

  task automatic restart();
    index = 0;
    taken = 0;
    enable = 1;
  endtask

  task automatic stop();
    enable = 0;
    taken = 0;
  endtask

  // A beat is offered once its hold count of symbol starts has passed, and
  // stays offered until it is taken, so order is kept.
  // Header words are ignored on tdest, so they carry the beat number there,
  // and every payload carries noise while no beat is offered.
  assign beat = (index < count) ? beats[index] : 145'd0;
  assign offer = enable && (index < count) && (starts >= int'(beat[143:136]));
  assign tvalid = offer;
  assign tdata = offer ? beat[127:0] : {noise, ~noise, noise, ~noise};
  assign tdest = !offer ? noise[10:8] : beat[133] ? 3'(index) : beat[130:128];
  assign tuser = offer ? beat[133] : noise[3];
  assign tlast = offer ? beat[132] : noise[5];

  // Advance after the edge that took the beat
  always @(negedge clk) begin
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (taken) begin
      index++;
      accepted++;
      taken = 0;
    end
    #(sample_delay_ns);
    if (!rst_n && tready)
      error("s_axis_tready high while core_rst_n is low");
    if (offer && tready)
      taken = 1;
  end

endmodule
