module resp_fifo (
  input  logic        clk_core,
  input  logic        write_reset_n,
  output logic        write_room,
  input  logic        write_enable,
  input  logic        write_last,
  input  logic [63:0] write_word,
  input  logic        clk_cpu,
  input  logic        read_reset_n,
  input  logic        read_ready,
  output logic        read_first,
  output logic        read_last,
  output logic [63:0] read_word
);

  // The write pointer is cleared on the 13th core edge of a reset, when the
  // read side is surely in reset too, so that the read side never sees a
  // cleared write pointer against its old read pointer. A shift register
  // times this rather than a counter, because it flushes an unknown start state.
  logic [11:0] hold;
  logic        pointer_clear;
  logic        advance;
  logic [5:0]  write_pointer;
  logic [5:0]  write_next;
  logic [5:0]  write_gray;
  logic [5:0]  read_gray_synced;
  logic [1:0]  release_delay;
  logic        read_run;
  logic [5:0]  read_pointer;
  logic [5:0]  read_next;
  logic [5:0]  read_gray;
  logic [5:0]  write_gray_synced;
  logic        reading_header;
  logic        reading_data;
  logic        read_start;
  logic        ram_read_enable;

  // write pointer, one step per response
  always_ff @(posedge clk_core) begin
    if (write_reset_n) begin
      hold <= '0;
    end else begin
      hold <= {hold[10:0], 1'b1};
    end
  end

  assign pointer_clear = !write_reset_n && hold[11];
  assign advance = write_reset_n && write_enable && write_last;
  assign write_next = write_pointer + 6'd1;

  always_ff @(posedge clk_core) begin
    if (pointer_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (advance) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_sync
    sync_cell u_sync (
      .clk      (clk_core),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  // full when the pointers differ by 32 responses
  assign write_room = write_gray != {~read_gray_synced[5:4], read_gray_synced[3:0]};

  resp_fifo_ram u_ram (
    .write_clk     (clk_core),
    .write_enable  (write_reset_n && write_enable),
    .write_address ({write_pointer[4:0], write_last}),
    .write_data    (write_word),
    .read_clk      (clk_cpu),
    .read_enable   (ram_read_enable),
    .read_address  ({read_pointer[4:0], reading_header}),
    .read_data     (read_word)
  );

  // The read side stays in reset two cycles longer, so that its write pointer
  // synchronizer has taken the cleared pointer before the first read.
  always_ff @(posedge clk_cpu) begin
    if (!read_reset_n) begin
      release_delay <= 2'b00;
    end else begin
      release_delay <= {release_delay[0], 1'b1};
    end
  end

  assign read_run = read_reset_n && release_delay[1];

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_sync
    sync_cell u_sync (
      .clk      (clk_cpu),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );
  end

  // both beats of a response are read back to back
  assign read_start = read_run && !reading_header && !reading_data && read_ready && read_gray != write_gray_synced;
  assign ram_read_enable = read_start || reading_header;

  always_ff @(posedge clk_cpu) begin
    if (!read_run) begin
      reading_header <= 1'b0;
      reading_data <= 1'b0;
    end else begin
      reading_header <= read_start;
      reading_data <= reading_header;
    end
  end

  assign read_first = read_run && reading_header;
  assign read_last = read_run && reading_data;
  assign read_next = read_pointer + 6'd1;

  always_ff @(posedge clk_cpu) begin
    if (!read_run) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_last) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
