module dbe_bridge (
  input  logic        clk,
  input  logic        por_n,
  input  logic        test_mode,
  input  logic        drain,
  input  logic        dp_reset_active,

  // register side, clk_reg
  input  logic        bridge_req,
  input  logic        cmd_target,
  input  logic [1:0]  cmd_table,
  input  logic [7:0]  cmd_entry,
  input  logic        cmd_write,
  input  logic [31:0] cmd_wdata,
  output logic        bridge_ack,
  output logic        bridge_refused,
  output logic [31:0] bridge_rdata,

  // clk_mod state
  output logic        host_valid,
  output logic        host_target,
  output logic [1:0]  host_table,
  output logic [7:0]  host_entry,
  output logic        host_write,
  output logic [31:0] host_wdata,
  input  logic        table_host_done,
  input  logic [31:0] table_host_rdata,
  input  logic        gain_host_done,
  input  logic [31:0] gain_host_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    PERFORM,
    ANSWER
  } bridge_state_t;

  // The register side may send a request just before it sees a short standby, see the standby after it has ended,
  // and refuse the request two cycles later. Such a request reaches this side at most 8 cycles after the drain
  // ends, and a request sent after the register side has seen the standby end arrives at least 10 cycles after
  // it, so every request seen within 8 cycles of the drain's end is refused.
  localparam int REOPEN_CYCLES = 8;

  bridge_state_t state;
  logic          rst_n;
  logic          request;
  logic [3:0]    reopen_count;
  logic          refusing;
  logic          host_done;

  // por_n alone, so a datapath or mod reset never drops an acknowledge that clk_reg has not yet seen
  dbe_reset_sync u_reset (
    .clk         (clk),
    .rst_n_async (por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  dbe_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (request)
  );

  assign host_done = host_target ? gain_host_done : table_host_done;
  assign refusing = drain || reopen_count != 4'd0;

  // an answered request is held until it is seen low, so a refused one is never taken again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reopen_count <= 4'(REOPEN_CYCLES);
      host_valid <= 1'b0;
      bridge_ack <= 1'b0;
      bridge_refused <= 1'b0;
    end else begin
      if (drain) begin
        reopen_count <= 4'(REOPEN_CYCLES);
      end else if (reopen_count != 4'd0) begin
        reopen_count <= reopen_count - 4'd1;
      end

      case (state)
        IDLE: begin
          if (request) begin
            if (refusing) begin
              bridge_ack <= 1'b1;
              bridge_refused <= 1'b1;
              state <= ANSWER;
            end else begin
              host_valid <= 1'b1;
              state <= PERFORM;
            end
          end
        end

        // Every access taken before a drain completes before the gate closes. The datapath reset case only keeps
        // an access that missed that bound from being performed after the restart.
        PERFORM: begin
          if (host_done) begin
            host_valid <= 1'b0;
            bridge_ack <= 1'b1;
            bridge_refused <= 1'b0;
            state <= ANSWER;
          end else if (dp_reset_active) begin
            host_valid <= 1'b0;
            bridge_ack <= 1'b1;
            bridge_refused <= 1'b1;
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (!request) begin
            bridge_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held command and read data
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      host_target <= cmd_target;
      host_table <= cmd_table;
      host_entry <= cmd_entry;
      host_write <= cmd_write;
      host_wdata <= cmd_wdata;
    end
    if (state == PERFORM && host_done) begin
      bridge_rdata <= host_target ? gain_host_rdata : table_host_rdata;
    end
  end

endmodule
