// ============================================================================
// rdc_ingress.sv : input pin registers, skid buffers and beat join
// ============================================================================

module rdc_ingress
  import rdc_pkg::*;
#(
  parameter int IMAGE_DEPTH     = 6,
  parameter int REFERENCE_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   img_valid,
  output logic                   img_ready,
  input  logic [383:0]           img_data,

  input  logic                   ref_valid,
  output logic                   ref_ready,
  input  logic [319:0]           ref_data,
  input  logic [31:0]            ref_clear,
  input  logic [15:0]            ref_class,
  input  logic                   ref_sol,
  input  logic                   ref_sos,

  input  logic                   start,
  input  logic [22:0]            beats,
  input  logic                   pop,
  output logic                   available,
  output logic                   active,

  output logic                   ref_accept,
  output logic                   ref_sol_seen,
  output logic                   ref_sos_seen,

  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0][47:0] lane_img,
  output logic [LANES-1:0][39:0] lane_ref,
  output logic [LANES-1:0][3:0]  lane_clear,
  output logic [LANES-1:0][1:0]  lane_class
);

  localparam int IMAGE_INDEX     = $clog2(IMAGE_DEPTH);
  localparam int REFERENCE_INDEX = $clog2(REFERENCE_DEPTH);

  logic                       img_write;
  logic [IMAGE_INDEX-1:0]     img_write_index;
  logic [IMAGE_INDEX-1:0]     img_read_index;
  logic                       img_available;
  logic                       img_empty;
  logic                       ref_write;
  logic [REFERENCE_INDEX-1:0] ref_write_index;
  logic [REFERENCE_INDEX-1:0] ref_read_index;
  logic                       ref_available;
  logic                       ref_empty;
  logic                       ref_sol_pin;
  logic                       ref_sos_pin;
  logic                       first_pending;

  // Port control; the image buffer holds two more beats so that the image
  // port keeps its full rate while the reference lags it by up to three beats
  rdc_ingress_port #(
    .DEPTH (IMAGE_DEPTH)
  ) u_img_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_valid  (img_valid),
    .port_ready  (img_ready),
    .start       (start),
    .beats       (beats),
    .active      (active),
    .pop         (pop),
    .write       (img_write),
    .write_index (img_write_index),
    .read_index  (img_read_index),
    .available   (img_available),
    .empty       (img_empty)
  );

  rdc_ingress_port #(
    .DEPTH (REFERENCE_DEPTH)
  ) u_ref_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_valid  (ref_valid),
    .port_ready  (ref_ready),
    .start       (start),
    .beats       (beats),
    .active      (active),
    .pop         (pop),
    .write       (ref_write),
    .write_index (ref_write_index),
    .read_index  (ref_read_index),
    .available   (ref_available),
    .empty       (ref_empty)
  );

  assign available = img_available & ref_available;

  // Swath state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (img_empty && ref_empty) begin
        active <= 1'b0;
      end

      if (start) begin
        first_pending <= 1'b1;
      end else if (pop) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Line markers
  always_ff @(posedge clk) begin
    ref_sol_pin  <= ref_sol;
    ref_sos_pin  <= ref_sos;
    ref_sol_seen <= ref_sol_pin;
    ref_sos_seen <= ref_sos_pin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_accept <= 1'b0;
    end else begin
      ref_accept <= ref_write;
    end
  end

  // Lane slices
  for (genvar k = 0; k < LANES; k++) begin : g_slice

    rdc_skid #(
      .WIDTH (48),
      .DEPTH (IMAGE_DEPTH)
    ) u_img_skid (
      .clk         (clk),
      .scan_en     (scan_en),
      .port_data   (img_data[48*k +: 48]),
      .capture     (img_ready),
      .write       (img_write),
      .write_index (img_write_index),
      .read_index  (img_read_index),
      .pop         (pop),
      .beat        (lane_img[k])
    );

    rdc_skid #(
      .WIDTH (46),
      .DEPTH (REFERENCE_DEPTH)
    ) u_ref_skid (
      .clk         (clk),
      .scan_en     (scan_en),
      .port_data   ({ref_class[2*k +: 2], ref_clear[4*k +: 4], ref_data[40*k +: 40]}),
      .capture     (ref_ready),
      .write       (ref_write),
      .write_index (ref_write_index),
      .read_index  (ref_read_index),
      .pop         (pop),
      .beat        ({lane_class[k], lane_clear[k], lane_ref[k]})
    );

    // Kept per lane: flat synthesis would otherwise merge the eight copies
    // into one flop that drives every lane across the die
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_first[k] <= 1'b0;
      end else begin
        lane_first[k] <= pop & first_pending;
      end
    end

  end

endmodule
