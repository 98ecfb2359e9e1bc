// Descriptor delay and queue at the east edge.
module pb_desc
  import pb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rst_n_pin, // assertions only
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [28:0]           in_desc,       // head, length, cluster, error

  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [POINTER_W-1:0]  desc_head,
  output logic [LENGTH_W-1:0]   desc_length,
  output logic [2:0]            desc_cluster,
  output logic                  desc_error,

  output logic                  release_credit
);

  // ASSERTION ENABLE
  // From a random start reset can read low before it has acted, and the
  // reset pipeline can pulse it for one or two edges before the pin's reset
  // arrives. The checks wait until it has been high at three edges in a row.
  // Only the assertions read reset_seen, so synthesis leaves no cell.
  logic [1:0] reset_before;   // reset high at the last two edges
  logic       reset_seen;

  initial begin
    reset_before = 2'b00;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_before <= {reset_before[0], reset};
    if (reset && &reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // The far slices write the macro in the cycle after wr_valid at their pin,
  // which is 4 cycles after the chunk was accepted. Three stages here put
  // desc_valid 7 cycles after acceptance, one cycle more than the two that
  // must follow the write.
  localparam int DELAY = 3;
  localparam int ENTRIES = DESC_CREDITS - 1;

  // DELAY LINE
  logic        late_valid;
  logic [28:0] late_desc;
  logic        delay_valid [DELAY+1];
  logic [28:0] delay_desc [DELAY+1];

  assign delay_valid[0] = in_valid;
  assign delay_desc[0] = in_desc;

  for (genvar i = 0; i < DELAY; i++) begin : g_delay
    always_ff @(posedge clk) begin
      if (reset) begin
        delay_valid[i+1] <= 1'b0;
      end else begin
        delay_valid[i+1] <= delay_valid[i];
      end
    end

    always_ff @(posedge clk) begin
      delay_desc[i+1] <= delay_desc[i];
    end
  end

  assign late_valid = delay_valid[DELAY];
  assign late_desc = delay_desc[DELAY];

  // QUEUE
  logic [28:0] entry [ENTRIES];
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [3:0]  count;
  logic        pop;
  logic        load;
  logic        bypass;
  logic        push;
  logic [28:0] first;

  assign pop = desc_valid && desc_ready;
  assign load = !desc_valid || pop;
  assign bypass = load && (count == 4'd0);
  assign push = late_valid && !bypass;

  always_comb begin
    first = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      first = first | ({29{read_pointer == 4'(e)}} & entry[e]);
    end
  end

  function automatic logic [3:0] step(input logic [3:0] pointer);
    return (pointer == 4'(ENTRIES - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    pb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [28:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= late_desc;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      desc_valid <= 1'b0;
      {desc_head, desc_length, desc_cluster, desc_error} <= '0;
      release_credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= step(write_pointer);
      end
      if (load && (count != 4'd0)) begin
        read_pointer <= step(read_pointer);
      end
      count <= count + {3'd0, push} - {3'd0, load && (count != 4'd0)};
      if (load) begin
        if (count != 4'd0) begin
          desc_valid <= 1'b1;
          {desc_head, desc_length, desc_cluster, desc_error} <= first;
        end else begin
          desc_valid <= late_valid;
          {desc_head, desc_length, desc_cluster, desc_error} <= late_desc;
        end
      end
      release_credit <= pop;
    end
  end

  // The distributor admits at most DESC_CREDITS packets that are not yet taken.
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0 || rst_n_pin !== 1'b1)
    !(push && (count == 4'(ENTRIES)) && !(load && (count != 4'd0))));

endmodule
