// Types shared by the lane modules
package lane_pkg;

  // What an entry of the datapath stands for
  typedef enum logic [1:0] {
    TOKEN_PIECE  = 2'd0,
    TOKEN_HEADER = 2'd1,
    TOKEN_END    = 2'd2
  } token_t;

  // A forwarded piece before the destination fields are attached
  typedef struct packed {
    logic               poison;
    logic [11:0]        h;
    logic [11:0]        w;
    logic signed [13:0] y;
    logic signed [13:0] x;
  } fwd_entry_t;

  // Own shot as stored in the input FIFO (reserved bits dropped)
  typedef struct packed {
    logic               end_mark;
    logic [3:0]         rtype;
    logic [3:0]         shape;
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic [11:0]        w;
    logic [11:0]        h;
  } fifo_entry_t;

  // Local gain at 22 fraction bits, gain + ((product + 32) >>> 6), from
  // product[26:5]. The rounding bit enters as the carry in of the one adder.
  function automatic logic signed [24:0] add_term(input logic signed [23:0] gain,
                                                  input logic signed [21:0] product);
    return 25'(({gain[23], gain, 1'b1} + {{4{product[21]}}, product}) >> 1);
  endfunction

endpackage
