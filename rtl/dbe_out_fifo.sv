module dbe_out_fifo (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        rst_n_src,
  input  logic        test_mode,

  // write side, gated clk_mod
  input  logic        hb_write,
  input  logic [15:0] hb_data,

  // read side, clk_out
  output logic        out_valid,
  output logic [15:0] out_data
);

  logic        write_rst_n;
  logic        read_rst_n;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_seen;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_seen;
  logic        full;
  logic        push;
  logic        empty;
  logic [15:0] words [8];

  // write side
  dbe_reset_sync u_write_reset (
    .clk         (write_clk),
    .rst_n_async (rst_n_src),
    .test_mode   (test_mode),
    .rst_n       (write_rst_n)
  );

  dbe_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign push = hb_write && !full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
    end
  end

  // The Gray pointer's top bit equals the binary pointer's, and synthesis would keep one flop for both under the
  // binary name. The Gray register is kept whole, so that the crossing leaves from the register that it names.
  (* keep *)
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else if (push) begin
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // the words carry no reset, since a word is read only after the pointer that covers it has crossed
  always_ff @(posedge write_clk) begin
    if (push) begin
      words[write_pointer[2:0]] <= hb_data;
    end
  end

  // read side
  dbe_reset_sync u_read_reset (
    .clk         (read_clk),
    .rst_n_async (rst_n_src),
    .test_mode   (test_mode),
    .rst_n       (read_rst_n)
  );

  dbe_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= !empty;
      if (empty) begin
        out_data <= '0;
      end else begin
        out_data <= words[read_pointer[2:0]];
        read_pointer <= read_pointer_next;
      end
    end
  end

  // kept whole, as the write pointer
  (* keep *)
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
    end else if (!empty) begin
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
