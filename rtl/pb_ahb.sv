// AHB-Lite slave with the configuration registers and the snapshot reads.
module pb_ahb
  import pb_pkg::*;
(
  input  logic                hclk,
  input  logic                hreset,

  input  logic                hsel,
  // Word registers ignore the byte address bits, NONSEQ and SEQ are served
  // alike, and no register is wider than 12 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic [31:0]         hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic                hready,
  output logic                hreadyout,
  output logic [31:0]         hrdata,
  output logic                hresp,

  // CONFIGURATION
  output logic [SLICES-1:0]   reg_enable,
  output logic [8:0]          reg_tail_threshold,
  output logic [11:0]         reg_admit_threshold,
  output logic                reg_written,
  input  logic                pending,

  // SNAPSHOT
  input  logic [8:0]          snap_free_count [SLICES],
  input  logic [15:0]         snap_frame_errors,
  input  logic [15:0]         snap_drops,
  input  logic [15:0]         snap_double_frees,
  input  logic [15:0]         snap_discards
);

  localparam logic [3:0] ENABLE = 4'h0;
  localparam logic [3:0] TAIL_THRESHOLD = 4'h1;
  localparam logic [3:0] ADMIT_THRESHOLD = 4'h2;
  localparam logic [3:0] STATUS = 4'h3;
  localparam logic [3:0] FRAME_ERRORS = 4'h4;
  localparam logic [3:0] DROPS = 4'h5;
  localparam logic [3:0] DOUBLE_FREES = 4'h6;
  localparam logic [3:0] DISCARDS = 4'h7;

  // ADDRESS PHASE
  logic       select;
  logic       size_error;
  logic       data_phase;      // an OKAY transfer is in its data phase
  logic       data_write;
  logic       data_mapped;
  logic [3:0] data_register;
  logic       error_first;
  logic       error_second;

  assign select = hsel && hready && htrans[1];
  assign size_error = (hsize != 3'd2);

  always_ff @(posedge hclk) begin
    if (hreset) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_mapped <= 1'b0;
      data_register <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_phase <= select && !size_error;
      data_write <= hwrite;
      data_mapped <= (haddr[11:6] == 6'd0);
      data_register <= haddr[5:2];
      error_first <= select && size_error;
      error_second <= error_first;
    end
  end

  assign hreadyout = !error_first;
  assign hresp = error_first || error_second;

  // REGISTER WRITES
  logic               write_now;
  logic               config_write;
  logic [SLICES-1:0]  enable_next;
  logic [8:0]         tail_next;
  logic [11:0]        admit_next;

  assign write_now = data_phase && data_write && data_mapped;
  assign config_write = write_now && (data_register <= ADMIT_THRESHOLD);
  assign enable_next = (write_now && (data_register == ENABLE)) ? hwdata[7:0] : reg_enable;
  assign tail_next = (write_now && (data_register == TAIL_THRESHOLD)) ? hwdata[8:0] : reg_tail_threshold;
  assign admit_next = (write_now && (data_register == ADMIT_THRESHOLD)) ? hwdata[11:0] : reg_admit_threshold;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      reg_enable <= 8'hFF;
      reg_tail_threshold <= 9'd16;
      reg_admit_threshold <= 12'd256;
      reg_written <= 1'b0;
    end else begin
      reg_enable <= enable_next;
      reg_tail_threshold <= tail_next;
      reg_admit_threshold <= admit_next;
      reg_written <= config_write;
    end
  end

  // READ DATA
  // Reads take the values after a write in the same cycle, so a read right
  // after a write returns the new value.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (haddr[11:6] == 6'd0) begin
      if (haddr[5]) begin
        read_value = {23'd0, snap_free_count[haddr[4:2]]};
      end else begin
        case (haddr[5:2])
          ENABLE:          read_value = {24'd0, enable_next};
          TAIL_THRESHOLD:  read_value = {23'd0, tail_next};
          ADMIT_THRESHOLD: read_value = {20'd0, admit_next};
          STATUS:          read_value = {31'd0, config_write || reg_written || pending};
          FRAME_ERRORS:    read_value = {16'd0, snap_frame_errors};
          DROPS:           read_value = {16'd0, snap_drops};
          DOUBLE_FREES:    read_value = {16'd0, snap_double_frees};
          DISCARDS:        read_value = {16'd0, snap_discards};
          default:         read_value = '0;
        endcase
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (hreset) begin
      hrdata <= '0;
    end else if (select && !size_error && !hwrite) begin
      hrdata <= read_value;
    end
  end

endmodule
