`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int COMPARED = 128;
  localparam real HALF_PERIOD = 5.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // both clocks shift at 100 MHz, and no chain crosses between them
  `SCAN_DUT dut (
    .clk      (clk),
`ifdef SCAN_HCLK
    .hclk     (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int length [CHAINS];
  bit parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit sent [];

  function automatic string polarity(bit odd);
    return odd ? "inverted" : "true";
  endfunction

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int odd;
    int longest;
    int cycles;
    int failed;
    int only;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains file");
      $display("SCAN FAIL");
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("SCAN FAIL");
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, odd) == 3) begin
      length[chain] = flops;
      parity[chain] = odd[0];
    end
    $fclose(file);

    // +only=K shifts a random pattern through chain K alone and holds the
    // other chains' inputs low, so that chains can run in separate processes
    only = -1;
    if ($value$plusargs("only=%d", only)) begin
      if (only < 0 || only >= CHAINS) begin
        $display("no chain %0d", only);
        $display("SCAN FAIL");
        $fatal(1);
      end
    end

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    // a chain shifted alone needs only its own length
    cycles = ((only >= 0) ? length[only] : longest) + COMPARED;
    sent = new[CHAINS * cycles];

    // the bit driven before edge t is expected after edge t + length - 1
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        bit value;
        value = (only < 0 || only == k) ? $urandom : 1'b0;
        sent[k * cycles + t] = value;
        scan_in[k] = value;
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && t >= length[k] - 1) begin
          logic expected;
          expected = sent[k * cycles + t - length[k] + 1] ^ parity[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_mismatch[k] = t;
            end
            mismatches[k]++;
          end
        end
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (only >= 0 && k != only) begin
        continue;
      end
      if (length[k] == 0 || checked[k] < COMPARED || mismatches[k] > 0) begin
        failed++;
        if (mismatches[k] > 0) begin
          $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong from shift %0d, FAIL", k, length[k],
                   polarity(parity[k]), mismatches[k], checked[k], first_mismatch[k]);
        end else begin
          $display("chain %0d: %0d flops, %0d bits checked, FAIL", k, length[k], checked[k]);
        end
      end else begin
        $display("chain %0d: %0d flops, %0s, %0d bits checked, pass", k, length[k],
                 polarity(parity[k]), checked[k]);
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
