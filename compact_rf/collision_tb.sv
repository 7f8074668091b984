module collision_tb;

  logic         clk;
  logic         enable;
  logic         write;
  logic [6:0]   address;
  logic [255:0] write_data;
  logic [255:0] read_data;
  logic [255:0] expected [128];
  logic [255:0] held;
  int           errors;

  kb_sram_128x256 dut (
    .clk         (clk),
    .test_enable (1'b0),
    .enable      (enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // operations change after the falling edge and take effect on the next rising one
  task automatic operate(input logic next_enable, input logic next_write, input logic [6:0] next_address,
                         input logic [255:0] next_data);
    @(negedge clk);
    enable = next_enable;
    write = next_write;
    address = next_address;
    write_data = next_data;
  endtask

  task automatic write_word(input logic [6:0] where);
    logic [255:0] data;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    operate(1'b1, 1'b1, where, data);
    expected[where] = data;
  endtask

  task automatic expect_data(input logic [6:0] where, input string what);
    if (read_data !== expected[where]) begin
      $display("MISMATCH %s of address %0d: read %h, expected %h", what, where, read_data, expected[where]);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    enable = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
    repeat (3) operate(1'b0, 1'b0, '0, '0);

    // every word written, then read back
    for (int word = 0; word < 128; word++) begin
      write_word(7'(word));
    end
    for (int word = 0; word < 128; word++) begin
      operate(1'b1, 1'b0, 7'(word), '0);
      operate(1'b0, 1'b0, '0, '0);
      expect_data(7'(word), "read");
    end
    $display("written and read back: 128 words");

    // read data holds through idle cycles and writes, also of the word just read
    operate(1'b1, 1'b0, 7'd90, '0);
    operate(1'b0, 1'b0, '0, '0);
    held = expected[90];
    write_word(7'd90);
    write_word(7'd12);
    operate(1'b0, 1'b0, '0, '0);
    if (read_data !== held) begin
      $display("MISMATCH read data changed without a read: %h, held %h", read_data, held);
      errors++;
    end
    operate(1'b1, 1'b0, 7'd90, '0);
    operate(1'b0, 1'b0, '0, '0);
    expect_data(7'd90, "read after a write");
    $display("read data held through idle cycles and writes");

    // a read forced into a write cycle must trip the wrapper's assertion
    if ($test$plusargs("force_collision")) begin
      write_word(7'd37);
      force dut.read_enable = 1'b1;
      $display("forced a read into the write of address 37");
      operate(1'b0, 1'b0, '0, '0);
      release dut.read_enable;
    end
    repeat (2) operate(1'b0, 1'b0, '0, '0);

    if (errors == 0) begin
      $display("COLLISION BENCH PASS");
    end else begin
      $error("COLLISION BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
