module pte_expander_tb;

  localparam int MAX_VECTORS = 4096;

  logic clk = 1'b0;

  always #0.444ns clk = ~clk;

  logic signed [39:0] corr_entry;
  logic               diagonal_load;
  logic               diagonal_first;
  logic               shift_load;
  logic               ridge_add;
  logic        [17:0] ridge;
  logic signed [19:0] stream_value;

  pte_expander dut (.*);

  // vector: largest diagonal, entry, RIDGE, RIDGE added, expected a(p, q, k);
  // a word of all ones ends the list
  logic [123:0] vectors [MAX_VECTORS];
  string        file_name;
  int           errors = 0;
  int           count = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", file_name)) begin
      file_name = "build/core2/expander_vectors.hex";
    end
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    $readmemh(file_name, vectors);
    diagonal_load = 1'b0;
    diagonal_first = 1'b0;
    shift_load = 1'b0;
    ridge_add = 1'b0;
    ridge = '0;
    corr_entry = '0;

    for (int index = 0; index < MAX_VECTORS && vectors[index] != '1; index++) begin
      @(negedge clk);
      corr_entry = vectors[index][123:84];
      diagonal_load = 1'b1;
      diagonal_first = 1'b1;
      @(negedge clk);
      diagonal_load = 1'b0;
      diagonal_first = 1'b0;
      shift_load = 1'b1;
      @(negedge clk);
      shift_load = 1'b0;
      corr_entry = vectors[index][83:44];
      ridge = vectors[index][41:24];
      ridge_add = vectors[index][20];
      repeat (2) @(negedge clk);
      if (stream_value !== vectors[index][19:0]) begin
        if (errors < 10) begin
          $display("BENCH error: largest %010x entry %010x ridge %0d: %05x, expected %05x", vectors[index][123:84], vectors[index][83:44], vectors[index][20], stream_value, vectors[index][19:0]);
        end
        errors++;
      end
      count++;
    end

    $display("%0d expansion vectors", count);
    $display("%s", (errors == 0 && count > 0) ? "BENCH PASS expander" : "BENCH FAIL expander");
    $finish;
  end

endmodule
