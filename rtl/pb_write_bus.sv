// Write bus stages along the spine, one per column pair.
module pb_write_bus
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_near,     // beside columns 0 and 1
  input  logic                 reset_far,      // beside columns 2 and 3

  input  logic [SLICES-1:0]    bus_valid,
  input  logic [INDEX_W-1:0]   bus_index,
  input  logic [CHUNK_W-1:0]   bus_data,       // from the skid entry, a cycle after acceptance
  input  logic                 bus_zero,
  input  link_t                bus_link,
  input  logic                 bus_desc_valid,
  input  logic [28:0]          bus_desc,

  output logic [SLICES-1:0]    wr_valid,
  output logic [INDEX_W-1:0]   wr_index_near,  // slices 0, 1, 4 and 5
  output logic [CHUNK_W-1:0]   wr_data_near,
  output link_t                wr_link_near,
  output logic [INDEX_W-1:0]   wr_index_far,   // slices 2, 3, 6 and 7
  output logic [CHUNK_W-1:0]   wr_data_far,
  output link_t                wr_link_far,
  output logic                 desc_valid,
  output logic [28:0]          desc
);

  localparam logic [SLICES-1:0] NEAR = 8'b0011_0011;

  // NEAR STAGE
  logic [SLICES-1:0] near_valid;
  logic              near_desc_valid;
  logic [28:0]       near_desc;

  always_ff @(posedge clk) begin
    if (reset_near) begin
      near_valid <= '0;
      near_desc_valid <= 1'b0;
    end else begin
      near_valid <= bus_valid;
      near_desc_valid <= bus_desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_index_near <= bus_index;
    wr_data_near <= bus_zero ? '0 : bus_data;
    wr_link_near <= bus_link;
    near_desc <= bus_desc;
  end

  // FAR STAGE
  logic [SLICES-1:0] far_valid;

  always_ff @(posedge clk) begin
    if (reset_far) begin
      far_valid <= '0;
      desc_valid <= 1'b0;
    end else begin
      far_valid <= near_valid & ~NEAR;
      desc_valid <= near_desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_index_far <= wr_index_near;
    wr_data_far <= wr_data_near;
    wr_link_far <= wr_link_near;
    desc <= near_desc;
  end

  assign wr_valid = (near_valid & NEAR) | far_valid;

endmodule
