module psu_slice_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         closed_valid,
  input  logic [511:0] closed_data,
  input  logic [15:0]  closed_mask,
  input  logic [63:0]  closed_header,
  output logic         closed_taken,
  input  logic         room,
  output logic         read,
  output logic         put_valid,
  output logic [511:0] put_data,
  output logic [15:0]  put_mask,
  output logic [63:0]  put_header,
  output logic         busy
);

  logic [5:0] write_address;
  logic [5:0] read_address;
  logic [6:0] queue_count;
  logic [6:0] queue_count_next;
  logic       queue_empty;
  logic       queue_full;
  logic       read_pending;
  logic       bypass;
  logic       write;

  // reads go first while the buffer has room, so newly closed puts wait until the queue has drained
  assign bypass = closed_valid && queue_empty && !read_pending && room;
  assign read = !queue_empty && room;
  assign write = closed_valid && !room && !queue_full;
  assign closed_taken = bypass || write;
  assign queue_count_next = queue_count + 7'(write) - 7'(read);

  // empty and full are kept as registers because the line builder's stall decision starts from them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 6'd0;
      read_address <= 6'd0;
      queue_count <= 7'd0;
      queue_empty <= 1'b1;
      queue_full <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (write) begin
        write_address <= write_address + 6'd1;
      end
      if (read) begin
        read_address <= read_address + 6'd1;
      end
      queue_count <= queue_count_next;
      queue_empty <= (queue_count_next == 7'd0);
      queue_full <= (queue_count_next == 7'd64);
      read_pending <= read;
    end
  end

  // staging memories
  logic         memory_enable;
  logic [5:0]   memory_address;
  logic [255:0] low_data;
  logic [255:0] high_data;
  logic [255:0] tag_data;

  assign memory_enable = read || write;
  assign memory_address = write ? write_address : read_address;

  psu_sram_64x256 u_data_low (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (write),
    .addr  (memory_address),
    .wdata (closed_data[255:0]),
    .rdata (low_data)
  );

  psu_sram_64x256 u_data_high (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (write),
    .addr  (memory_address),
    .wdata (closed_data[511:256]),
    .rdata (high_data)
  );

  psu_sram_64x256 u_tag (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (write),
    .addr  (memory_address),
    .wdata ({176'd0, closed_mask, closed_header}),
    .rdata (tag_data)
  );

  // the put entering the output buffer, selected by bypass to keep read_pending off the wide multiplexer
  assign put_valid = bypass || read_pending;
  assign put_data = bypass ? closed_data : {high_data, low_data};
  assign put_mask = bypass ? closed_mask : tag_data[79:64];
  assign put_header = bypass ? closed_header : tag_data[63:0];

  assign busy = !queue_empty || read_pending;

endmodule
