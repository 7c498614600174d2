// Shared types of the ASPP head.
package aspp_pkg;

  // PIXEL INFO
  // Travels with a pixel from the input side to the output side
  typedef struct packed {
    logic       frame_start;  // first pixel of its frame
    logic [1:0] camera;
    logic [6:0] width;        // W, 1 to 64
    logic [5:0] height;       // H, 1 to 40
    logic [5:0] x;
    logic [5:0] y;
  } pixel_info_t;

endpackage
