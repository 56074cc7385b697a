module psu_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n,
  output logic       tracker_rst_n,
  output logic       core_rst_n
);

  logic synced_rst_n;

  psu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (synced_rst_n)
  );

  // one station per partition, all in the top region; keep stops synthesis from merging the copies
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_station
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[slice] <= synced_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tracker_rst_n <= synced_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    core_rst_n <= synced_rst_n;
  end

endmodule
