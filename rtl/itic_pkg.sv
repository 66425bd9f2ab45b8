package itic_pkg;
  typedef struct packed {
    logic       first;      // first word of a pass
    logic       last;       // last word of a pass (word 511)
    logic       final_pass; // the pass that sends cleaned words to the detector
    logic       seg_first;  // this pass is the segment's first pass
    logic       sector;     // segment starts a sector: neighbor bits before the segment read as 0
    logic [1:0] nbr_en;     // neighbor enables sampled at segment take
    logic [3:0] shift;      // SHIFT sampled at segment take (10..14)
    logic       odd;        // sample word index bit 0 (which half of the neighbor word)
  } tag_t;
endpackage
