// Stress testbench of the dual-clock FIFO with registered flags, at the depths the out units use.
`timescale 1ps/1ps
module tb_afifo;

  // CLOCKS
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  int   wr_half = 5425;
  int   rd_half = 4069;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  // DUTS
  // One FIFO per depth used by the out units: 64, 4 and 2 entries.
  localparam int COUNT = 3;

  logic [15:0] wr_data;
  logic        wr_en [COUNT];
  logic        wr_full [COUNT];
  logic        rd_en [COUNT];
  logic        rd_empty [COUNT];
  logic [15:0] rd_data [COUNT];

  jc_afifo #(.WIDTH(16), .AW(6)) fifo64 (
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en[0]), .wr_data(wr_data),
    .wr_full(wr_full[0]), .wr_level(),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en[0]), .rd_data(rd_data[0]), .rd_empty(rd_empty[0])
  );

  jc_afifo #(.WIDTH(16), .AW(2)) fifo4 (
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en[1]), .wr_data(wr_data),
    .wr_full(wr_full[1]), .wr_level(),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en[1]), .rd_data(rd_data[1]), .rd_empty(rd_empty[1])
  );

  jc_afifo #(.WIDTH(16), .AW(1)) fifo2 (
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en[2]), .wr_data(wr_data),
    .wr_full(wr_full[2]), .wr_level(),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en[2]), .rd_data(rd_data[2]), .rd_empty(rd_empty[2])
  );

  // MODEL
  // Each model is a ring of words written and not yet read.
  logic [15:0] model [COUNT][256];
  int          head [COUNT];
  int          tail [COUNT];
  int          errors = 0;
  int          pushed [COUNT];
  int          popped [COUNT];
  int          full_seen [COUNT];
  int          write_percent = 50;
  int          read_percent = 50;
  logic [15:0] next_value = 16'd0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // WRITE SIDE
  // Inputs change on the falling edge, where the flags are stable.
  always @(negedge wr_clk) begin
    wr_data = next_value;
    for (int f = 0; f < COUNT; f++) begin
      wr_en[f] = ($urandom_range(0, 99) < write_percent);
      if (wr_en[f] && wr_rst_n && rd_rst_n && !wr_full[f]) begin
        model[f][tail[f] % 256] = next_value;
        tail[f]++;
        pushed[f]++;
      end
      if (wr_full[f]) full_seen[f]++;
    end
    next_value++;
  end

  // READ SIDE
  always @(negedge rd_clk)
    for (int f = 0; f < COUNT; f++) begin
      rd_en[f] = ($urandom_range(0, 99) < read_percent);
      if (!rd_empty[f]) begin
        if (head[f] == tail[f]) fail($sformatf("FIFO %0d not empty with nothing written", f));
        else if (rd_data[f] != model[f][head[f] % 256])
          fail($sformatf("FIFO %0d read %h, expected %h", f, rd_data[f], model[f][head[f] % 256]));
        if (rd_en[f] && head[f] != tail[f]) begin
          head[f]++;
          popped[f]++;
        end
      end
    end

  // The flags may lag the other side, but must never hide written data for
  // long or accept a word past the depth.
  always @(posedge wr_clk)
    for (int f = 0; f < COUNT; f++)
      if (tail[f] - head[f] > (f == 0 ? 64 : f == 1 ? 4 : 2)) fail($sformatf("FIFO %0d over its depth", f));

  task automatic drain();
    write_percent = 0;
    read_percent  = 100;
    repeat (200) @(posedge rd_clk);
    for (int f = 0; f < COUNT; f++)
      if (tail[f] != head[f]) fail($sformatf("FIFO %0d kept %0d words after draining", f, tail[f] - head[f]));
  endtask

  // SEQUENCE
  initial begin
    void'($urandom(3));
    for (int f = 0; f < COUNT; f++) begin
      head[f]  = 0;
      tail[f]  = 0;
      wr_en[f] = 1'b0;
      rd_en[f] = 1'b0;
    end
    #20ns;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    // Balanced, writer faster, reader faster
    write_percent = 50;  read_percent = 50;  #200us;
    write_percent = 90;  read_percent = 20;  #200us;
    write_percent = 20;  read_percent = 95;  #200us;
    drain();

    // Clock ratio swapped, reader slower than the writer
    wr_half = 4000;
    rd_half = 5425;
    write_percent = 80;  read_percent = 60;  #200us;
    drain();

    // Each reset alone, in traffic, flushes both sides
    write_percent = 70;  read_percent = 40;  #50us;
    wr_rst_n = 1'b0;
    for (int f = 0; f < COUNT; f++) head[f] = tail[f];
    #1us;
    wr_rst_n = 1'b1;
    #50us;
    rd_rst_n = 1'b0;
    for (int f = 0; f < COUNT; f++) head[f] = tail[f];
    #1us;
    rd_rst_n = 1'b1;
    #100us;
    drain();

    for (int f = 0; f < COUNT; f++) begin
      $display("FIFO %0d: pushed %0d, popped %0d, cycles full %0d", f, pushed[f], popped[f], full_seen[f]);
      if (full_seen[f] == 0) fail($sformatf("FIFO %0d never full", f));
    end
    if (errors == 0) $display("PASS tb_afifo");
    else             $display("FAIL tb_afifo, %0d errors", errors);
    $finish;
  end

endmodule
