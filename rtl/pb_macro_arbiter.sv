// Macro access arbiter: a write always wins, reads share the other cycles in round-robin order.
module pb_macro_arbiter
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 write_valid,
  input  logic [INDEX_W-1:0]   write_index,
  input  logic                 header_valid,
  input  logic [INDEX_W-1:0]   header_index,
  input  logic [1:0]           lane_valid,
  input  logic [2*INDEX_W-1:0] lane_index,

  output logic                 macro_enable,
  output logic                 macro_write,
  output logic [INDEX_W-1:0]   macro_index,
  output logic                 header_grant,
  output logic [1:0]           lane_grant
);

  // Requesters in round-robin order: header, lane 0, lane 1
  logic [2:0] request;
  logic [2:0] choice;                       // the read that goes if no write does
  logic [2:0] grant;
  logic [1:0] last;                         // requester granted most recently

  assign request = {lane_valid, header_valid};

  always_comb begin
    choice = 3'b000;
    case (last)
      2'd0: begin
        if (request[1]) begin
          choice = 3'b010;
        end else if (request[2]) begin
          choice = 3'b100;
        end else if (request[0]) begin
          choice = 3'b001;
        end
      end
      2'd1: begin
        if (request[2]) begin
          choice = 3'b100;
        end else if (request[0]) begin
          choice = 3'b001;
        end else if (request[1]) begin
          choice = 3'b010;
        end
      end
      default: begin
        if (request[0]) begin
          choice = 3'b001;
        end else if (request[1]) begin
          choice = 3'b010;
        end else if (request[2]) begin
          choice = 3'b100;
        end
      end
    endcase
  end

  assign grant = write_valid ? 3'b000 : choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd2;
    end else if (grant[0]) begin
      last <= 2'd0;
    end else if (grant[1]) begin
      last <= 2'd1;
    end else if (grant[2]) begin
      last <= 2'd2;
    end
  end

  // MACRO CONTROL
  // The read index is chosen without the write, which then only steers the
  // last multiplexer in front of the macros.
  logic [INDEX_W-1:0] read_index;

  always_comb begin
    read_index = header_index;
    if (choice[1]) begin
      read_index = lane_index[INDEX_W-1:0];
    end
    if (choice[2]) begin
      read_index = lane_index[2*INDEX_W-1:INDEX_W];
    end
  end

  assign header_grant = grant[0];
  assign lane_grant = grant[2:1];
  assign macro_enable = write_valid || |request;
  assign macro_write = write_valid;
  assign macro_index = write_valid ? write_index : read_index;

endmodule
