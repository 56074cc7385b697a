module psu_top_config_copy (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       copy_request,
  input  logic [7:0] copy_data,
  output logic       copy_ack,
  input  logic       clear_request,
  output logic       clear_ack,
  input  logic       tracker_ready,
  input  logic       tracker_underflow,
  input  logic [3:0] slice_busy,
  output logic [7:0] idle_cycles,
  output logic       underflow_clear,
  output logic       core_ready,
  output logic       underflow,
  output logic       busy
);

  logic copy_request_sync;
  logic clear_request_sync;

  psu_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk),
    .d   ({clear_request, copy_request}),
    .q   ({clear_request_sync, copy_request_sync})
  );

  // acknowledges follow the requests through a core reset too, so the register side never waits on it
  always_ff @(posedge clk) begin
    copy_ack <= copy_request_sync;
    clear_ack <= clear_request_sync;
  end

  // copy_data is held by the register side until the acknowledge returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= 8'd8;
      underflow_clear <= 1'b0;
    end else begin
      if (copy_request_sync != copy_ack) begin
        idle_cycles <= copy_data;
      end
      underflow_clear <= clear_request_sync & ~clear_ack;
    end
  end

  // status levels, each from one register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      underflow <= 1'b0;
      busy <= 1'b0;
    end else begin
      core_ready <= tracker_ready;
      underflow <= tracker_underflow;
      busy <= |slice_busy;
    end
  end

endmodule
