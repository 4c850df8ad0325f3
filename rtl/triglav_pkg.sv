// Triglav-BFD common types

package triglav_pkg;

  // one tone-map segment
  typedef struct packed {
    logic [12:0] data_last;
    logic [12:0] data_first;
    logic [9:0]  groups;
    logic [12:0] feedback_first;
  } segment_t;

  // report format, captured at START
  typedef struct packed {
    segment_t [7:0] segments;
    logic [9:0]     groups;
    logic [1:0]     codebook;
    logic           ng16;
    logic [2:0]     nc;
  } format_t;

  localparam int FORMAT_BITS = $bits(format_t);

endpackage
