// Unit bench of grk_tile against vectors from gen_vectors.py
module tile_tb;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic rec_valid = 1'b0;
  logic rec_tag = 1'b0;
  logic rec_put = 1'b0;
  logic [191:0] rec_data = '0;
  logic spot_valid = 1'b0;
  logic spot_tag = 1'b0;
  logic [71:0] spot_data = '0;
  logic res_valid;
  logic [119:0] res_data;
  logic [4:0] res_sat;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  grk_tile dut (.*);

  always #5 clk_core = ~clk_core;

  string greek_names [5] = '{"delta", "gamma", "vega", "theta", "vanna"};

  initial begin
    string vectors_name;
    int vectors_file;
    int fields;
    int cycle;
    int errors;
    int results;
    logic line_rec_valid;
    logic line_rec_tag;
    logic line_rec_put;
    logic [191:0] line_rec_data;
    logic line_spot_valid;
    logic line_spot_tag;
    logic [71:0] line_spot_data;
    logic expect_valid;
    logic [119:0] expect_data;
    logic [4:0] expect_sat;

    if (!$value$plusargs("vectors=%s", vectors_name)) vectors_name = "vectors.txt";
    vectors_file = $fopen(vectors_name, "r");
    if (vectors_file == 0) begin
      $display("FAIL: cannot open %s", vectors_name);
      $fatal(1);
    end

    // Reset for a few cycles, inputs change half a cycle away from the edge
    repeat (6) @(negedge clk_core);
    rst_n = 1'b1;

    cycle = 0;
    errors = 0;
    results = 0;
    while (!$feof(vectors_file)) begin
      fields = $fscanf(vectors_file, "%h %h %h %h %h %h %h %h %h %h\n",
                       line_rec_valid, line_rec_tag, line_rec_put, line_rec_data,
                       line_spot_valid, line_spot_tag, line_spot_data,
                       expect_valid, expect_data, expect_sat);
      if (fields != 10) begin
        $display("FAIL: bad vector line after cycle %0d", cycle);
        $fatal(1);
      end

      rec_valid = line_rec_valid;
      rec_tag = line_rec_tag;
      rec_put = line_rec_put;
      rec_data = line_rec_data;
      spot_valid = line_spot_valid;
      spot_tag = line_spot_tag;
      spot_data = line_spot_data;

      // The line's expected outputs follow the edge that samples its inputs
      @(negedge clk_core);
      if (res_valid !== expect_valid) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH cycle %0d res_valid: got %b expected %b", cycle, res_valid, expect_valid);
        end
      end else if (expect_valid) begin
        results++;
        for (int i = 0; i < 5; i++) begin
          if (res_data[24*i +: 24] !== expect_data[24*i +: 24] || res_sat[i] !== expect_sat[i]) begin
            errors++;
            if (errors <= 20) begin
              $display("MISMATCH cycle %0d %s: got %06h sat %b expected %06h sat %b", cycle, greek_names[i],
                       res_data[24*i +: 24], res_sat[i], expect_data[24*i +: 24], expect_sat[i]);
            end
          end
        end
      end
      if (scan_out !== 2'b00) begin
        errors++;
        $display("MISMATCH cycle %0d scan_out %b", cycle, scan_out);
      end
      cycle++;
    end

    if (results == 0) begin
      $display("FAIL: no results checked");
      $fatal(1);
    end
    if (errors != 0) begin
      $display("FAIL: %0d mismatches in %0d results over %0d cycles", errors, results, cycle);
      $fatal(1);
    end
    $display("PASS: %0d results bit-exact over %0d cycles", results, cycle);
    $finish;
  end

endmodule
