// Testbench probes

package itic_bench_probe;

  // Register accesses as the register file sees them
  typedef enum int {
    ACCESS_OTHER,
    ACCESS_STATUS_READ,
    ACCESS_COEF_READ,
    ACCESS_COEF_WRITE,
    ACCESS_CTRL_WRITE,
    ACCESS_SECTOR_WRITE,
    ACCESS_IRQ_READ,
    ACCESS_PENDING_CLEAR
  } access_t;

  // Tree-1 clock gates
  int     tree1_found [8][2] = '{default: '{default: 0}};
  longint tree1_checked [8][2] = '{default: '{default: 0}};
  int     tree1_violations = 0;
  bit     tree1_armed = 1'b0;
  bit     tree1_allowed [2] = '{1'b0, 1'b0};

  // Same-cycle covers
  bit     covers_bound = 1'b0;
  int     take_hits [8] = '{default: 0};
  int     done_hits [8] = '{default: 0};
  longint access_cycle = -1;
  longint take_cycle = -1;
  longint done_cycle = -1;

endpackage
