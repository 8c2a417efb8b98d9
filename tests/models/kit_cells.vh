// Kit cell model settings

// Take the kit's functional models
`define FUNCTIONAL

// Delay every flip-flop and latch output by 1 ns. The clock tree's buffers
// have no delay in these models, and the delay keeps a new output from
// reaching a flip-flop on a deeper branch of the tree at the same edge.
`define UNIT_DELAY #1
