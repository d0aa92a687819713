// March C- engine for the 12 SRAM macros. A run starts when the synchronized run
// level is high and has been seen low since core reset or since the last start,
// tests port A of every macro and then port B of the two-port macros, waits for
// the wrappers' compare pipelines to drain and records the sticky fail flags.
// Dropping the run level, or a core reset, ends a run as aborted.
module mbist (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  output logic        clk_en,

  input  logic        mbist_run,

  output logic        bist_active,
  output logic        bist_port,
  output logic        bist_we,
  output logic        bist_re,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_clear,
  input  logic [11:0] bist_fail,

  output logic [15:0] status
);

  localparam logic [1:0] STAGE_IDLE  = 2'd0;
  localparam logic [1:0] STAGE_CLEAR = 2'd1;
  localparam logic [1:0] STAGE_MARCH = 2'd2;
  localparam logic [1:0] STAGE_DRAIN = 2'd3;

  // Covers the bus register here, the wrapper input register, the macro, the read
  // capture, the sticky flag and our own fail input register, with a margin.
  localparam logic [3:0] DRAIN_CYCLES = 4'd11;

  // run level and arming, on the free clock because the root gate is shut while idle
  logic [2:0] sync_ready;
  logic       run_synced;
  logic       armed;
  logic       running;
  logic       start;

  sync_2ff u_run_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (mbist_run),
    .q     (run_synced)
  );

  // The synchronizer shows its reset value for the first cycles after reset, which
  // must not count as the run level seen low. We wait one cycle more than its depth.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n)
      sync_ready <= 3'b000;
    else
      sync_ready <= {sync_ready[1:0], 1'b1};
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (start)
      armed <= 1'b0;
    else if (sync_ready[2] && !run_synced)
      armed <= 1'b1;
  end

  assign start = armed && run_synced;

  // March C- sequencer
  logic [1:0] stage;
  logic [2:0] element;
  logic       step;
  logic [8:0] address;
  logic       port;
  logic [3:0] drain_count;
  logic       done;
  logic       pass;
  logic       aborted;
  logic [11:0] fail;
  logic [11:0] fail_flags;

  logic       read_op;
  logic       op_value;
  logic       last_step;
  logic       descending;
  logic       last_address;
  logic       finish;

  assign read_op      = element == 3'd5 || (element != 3'd0 && !step);
  assign op_value     = read_op ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign last_step    = element == 3'd0 || element == 3'd5 || step;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;
  assign finish       = stage == STAGE_DRAIN && drain_count == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail_flags <= 12'h000;
    else
      fail_flags <= bist_fail;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage       <= STAGE_IDLE;
      element     <= 3'd0;
      step        <= 1'b0;
      address     <= 9'd0;
      port        <= 1'b0;
      drain_count <= 4'd0;
      running     <= 1'b0;
      done        <= 1'b0;
      pass        <= 1'b0;
      aborted     <= 1'b0;
      fail        <= 12'h000;
    end else if (start) begin
      stage   <= STAGE_CLEAR;
      element <= 3'd0;
      step    <= 1'b0;
      address <= 9'd0;
      port    <= 1'b0;
      running <= 1'b1;
      done    <= 1'b0;
      pass    <= 1'b0;
      aborted <= 1'b0;
      fail    <= 12'h000;
    end else if (running && !run_synced) begin
      stage   <= STAGE_IDLE;
      running <= 1'b0;
      aborted <= 1'b1;
    end else if (!running && run_synced && !armed && !done) begin
      // Run level already high after a core reset, so the run it started was lost
      aborted <= 1'b1;
    end else begin
      case (stage)
        STAGE_CLEAR: stage <= STAGE_MARCH;

        STAGE_MARCH: begin
          if (!last_step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else begin
              element <= 3'd0;
              address <= 9'd0;
              port    <= 1'b1;
              if (port) begin
                stage       <= STAGE_DRAIN;
                drain_count <= DRAIN_CYCLES;
              end
            end
          end
        end

        STAGE_DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (finish) begin
            stage   <= STAGE_IDLE;
            running <= 1'b0;
            done    <= 1'b1;
            pass    <= fail_flags == 12'h000;
            fail    <= fail_flags;
          end
        end

        default: ;
      endcase
    end
  end

  assign status = {fail, running, aborted, pass, done};

  // BIST bus register
  logic issue;
  logic keep_active;

  assign issue       = running && run_synced && stage == STAGE_MARCH;
  assign keep_active = start || (running && run_synced && !finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_port   <= 1'b0;
      bist_we     <= 1'b0;
      bist_re     <= 1'b0;
      bist_addr   <= 9'd0;
      bist_data   <= 1'b0;
      bist_check  <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_active <= keep_active;
      bist_port   <= port;
      bist_we     <= issue && !read_op;
      bist_re     <= issue && read_op;
      bist_addr   <= address;
      bist_data   <= op_value;
      bist_check  <= issue && read_op;
      bist_clear  <= running && run_synced && stage == STAGE_CLEAR;
    end
  end

  // root clock enable, also ORed into every gate above a macro
  // A wrapper needs three more edges after the bus goes quiet to flush its BIST registers, so the
  // gates stay open for four cycles after bist_active and bist_clear fall, an abort included.
  logic [3:0] bus_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bus_tail <= 4'b0000;
    else
      bus_tail <= {bus_tail[2:0], bist_active | bist_clear};
  end

  assign clk_en = run_synced || running || (bus_tail != 4'b0000);

endmodule
