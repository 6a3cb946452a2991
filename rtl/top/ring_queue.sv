module ring_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             req,
  input  logic [WIDTH-1:0] addr,
  input  logic             grant,
  output logic             bid,
  output logic [WIDTH-1:0] bid_addr,
  output logic             empty
);

  // the port register is overwritten every cycle, so every request is stored and
  // one granted straight from the port leaves the store in the same cycle
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int PTR_BITS   = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic                        port_req;
  logic [WIDTH-1:0]            port_addr;
  logic                        port_valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       count;
  logic [PTR_BITS-1:0]         write_ptr;
  logic [PTR_BITS-1:0]         read_ptr;
  logic                        held;

  // port register beside the arbiters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= req;
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= addr;
  end

  // oldest entry bids
  assign port_valid = port_req & enable;
  assign held       = (count != '0);
  assign bid        = held | port_valid;
  assign bid_addr   = held ? entry[read_ptr] : port_addr;
  assign empty      = ~bid;

  // the grant moves only the read pointer, never the stored addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      count <= count + COUNT_BITS'(port_valid) - COUNT_BITS'(grant);
      if (port_valid) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (grant) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry[write_ptr] <= port_addr;
    end
  end

endmodule
