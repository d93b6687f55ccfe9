module dbe_update_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot,
  input  logic        update_valid,
  input  logic [7:0]  update_addr,
  input  logic [31:0] update_inc,
  input  logic        host_select,
  input  logic        host_write,
  input  logic [7:0]  host_entry,
  input  logic [31:0] host_wdata,
  output logic        port0_enable,
  output logic        port0_write,
  output logic [7:0]  port0_addr,
  output logic [31:0] port0_wdata,
  input  logic [31:0] port0_rdata,
  input  logic [7:0]  lookup_addr,
  input  logic [15:0] lookup_rdata,
  input  logic        lookup_valid,
  output logic [15:0] level,
  output logic [7:0]  level_addr,
  output logic [31:0] entry
);

  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_inc;

  logic        read_write;
  logic        read_load;
  logic [7:0]  read_addr;
  logic [31:0] read_inc;

  logic        data_write;
  logic        data_load;
  logic        data_forward;
  logic [7:0]  data_addr;
  logic [31:0] data_inc;
  logic [31:0] data_word;
  logic [31:0] data_base;

  logic        sum_write;
  logic [7:0]  sum_addr;
  logic [31:0] sum;
  logic        previous_write;
  logic [7:0]  previous_addr;
  logic [15:0] previous_level;

  logic [7:0]  lookup_addr3;
  logic [7:0]  lookup_addr4;
  logic [15:0] lookup_word;
  logic        sum_hit;
  logic        previous_hit;
  logic [15:0] lookup_level;

  // slot request, a host access displaces the update
  assign request_write = host_select ? host_write : slot & update_valid;
  assign request_addr = host_select ? host_entry : update_addr;
  assign request_inc = host_select ? (host_write ? host_wdata : '0) : update_inc;

  // port 0 reads in slot cycles and writes back in the cycles between
  assign port0_enable = slot ? (update_valid | host_select) : sum_write;
  assign port0_write = ~slot;
  assign port0_addr = slot ? request_addr : sum_addr;
  assign port0_wdata = sum;

  // read and data stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_write <= 1'b0;
      data_write <= 1'b0;
    end else begin
      read_write <= request_write;
      data_write <= read_write;
    end
  end

  always_ff @(posedge clk) begin
    read_load <= host_select & host_write;
    read_addr <= request_addr;
    read_inc <= request_inc;
    data_load <= read_load;
    data_addr <= read_addr;
    data_inc <= read_inc;
    data_word <= port0_rdata;
    data_forward <= sum_write & (read_addr == sum_addr);
  end

  // An access to the same entry in the next slot reads the array before the earlier sum is written, so it adds
  // to the held sum instead.
  assign data_base = data_forward ? sum : data_word;

  // sum stage, in phase with the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_write <= 1'b0;
      previous_write <= 1'b0;
    end else if (slot) begin
      sum_write <= data_write;
      previous_write <= sum_write;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      sum <= (data_load ? '0 : data_base) + data_inc;
      sum_addr <= data_addr;
      previous_level <= sum[31:16];
      previous_addr <= sum_addr;
    end
  end

  assign entry = sum;

  // lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_addr3 <= '0;
      lookup_addr4 <= '0;
    end else begin
      lookup_addr3 <= lookup_addr;
      lookup_addr4 <= lookup_addr3;
    end
  end

  always_ff @(posedge clk) begin
    lookup_word <= lookup_rdata;
  end

  // A lookup sampled by the array at edge L sees the writes up to edge L-1 and is resolved here for edge L+2.
  // A sum is loaded at issue+3 and written at issue+4, so sum and previous now hold the slots issued at L-2 and
  // L-4 (or L-3 and L-5): every slot from L-4 on that the array may lack (the write at L collides with the read),
  // and none issued after L-2. The newer hit wins.
  assign sum_hit = sum_write & (lookup_addr4 == sum_addr);
  assign previous_hit = previous_write & (lookup_addr4 == previous_addr);

  assign lookup_level = sum_hit ? sum[31:16] : previous_hit ? previous_level : lookup_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      level_addr <= '0;
    end else begin
      level <= lookup_valid ? lookup_level : '0;
      level_addr <= lookup_addr4;
    end
  end

  // checks
  always @(posedge clk) begin
    assert (slot || !host_select);
  end

endmodule
