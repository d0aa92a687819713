// Small synchronous FIFO for the transmitter queues
//
// The head and the non-empty flag come from registers loaded one edge ahead, so a reader that
// pops late in the cycle sees neither the read pointer mux nor the count compare. A truncation
// keeps the oldest keep entries, counting the one pushed in that cycle, and then applies the pop.
module dl_tx_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  input  logic                       truncate,
  input  logic [$clog2(DEPTH):0]     keep,
  output logic [WIDTH-1:0]           head,
  output logic                       head_valid,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PW-1:0]    read_pointer;
  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    second_pointer;
  logic [WIDTH-1:0] second;

  // storage and head have no reset, the count guards them
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // entry behind the head, or the word pushed now if there is none
  assign second_pointer = read_pointer + 1'b1;
  assign second         = (count >= (PW+1)'(2)) ? storage[second_pointer] : push_data;

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= second;
    end else if (count == '0) begin
      head <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (truncate) begin
        write_pointer <= read_pointer + PW'(keep);
        count         <= keep - (PW+1)'(pop);
        head_valid    <= (keep >= (PW+1)'(2)) || (keep == (PW+1)'(1) && !pop);
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        count      <= count + (PW+1)'(push) - (PW+1)'(pop);
        head_valid <= push || (count >= (PW+1)'(2)) || (count == (PW+1)'(1) && !pop);
      end
    end
  end

endmodule
