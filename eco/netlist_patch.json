{
 "base_sha256": "89c21d42d700b38959b72af4c8a3a241aa732e6c02a1eee51ab29be6856077e1",
 "eco_sha256": "93bf7fc3fcfb3b0fe497ed9a4453145217d737f227e0216e3ac0b12f51f48691",
 "cells": [
  {
   "name": "u_sched.capture_wait[0][0]$_SDFFCE_PN0P_",
   "master": "DFFHQNx1_ASAP7_75t_L",
   "pins": {
    "CLK": {
     "clock": "cap0.clk",
     "leaf_of": "cap_head_valid[0]$_SDFFE_PN0P_"
    },
    "D": {
     "new": "u_sched.capture_wait_next[0][0]"
    },
    "QN": {
     "new": "u_sched.capture_wait_n[0][0]"
    }
   },
   "routed_master": "SDFHx1_ASAP7_75t_L"
  },
  {
   "name": "u_sched.capture_wait[0][1]$_SDFFCE_PN0P_",
   "master": "DFFHQNx1_ASAP7_75t_L",
   "pins": {
    "CLK": {
     "clock": "cap0.clk",
     "leaf_of": "cap_head_valid[0]$_SDFFE_PN0P_"
    },
    "D": {
     "new": "u_sched.capture_wait_next[0][1]"
    },
    "QN": {
     "new": "u_sched.capture_wait_n[0][1]"
    }
   },
   "routed_master": "SDFHx1_ASAP7_75t_L"
  },
  {
   "name": "u_sched.capture_wait[1][0]$_SDFFCE_PN0P_",
   "master": "DFFHQNx1_ASAP7_75t_L",
   "pins": {
    "CLK": {
     "clock": "cap0.clk",
     "leaf_of": "cap_head_valid[1]$_SDFFE_PN0P_"
    },
    "D": {
     "new": "u_sched.capture_wait_next[1][0]"
    },
    "QN": {
     "new": "u_sched.capture_wait_n[1][0]"
    }
   },
   "routed_master": "SDFHx1_ASAP7_75t_L"
  },
  {
   "name": "u_sched.capture_wait[1][1]$_SDFFCE_PN0P_",
   "master": "DFFHQNx1_ASAP7_75t_L",
   "pins": {
    "CLK": {
     "clock": "cap0.clk",
     "leaf_of": "cap_head_valid[1]$_SDFFE_PN0P_"
    },
    "D": {
     "new": "u_sched.capture_wait_next[1][1]"
    },
    "QN": {
     "new": "u_sched.capture_wait_n[1][1]"
    }
   },
   "routed_master": "SDFHx1_ASAP7_75t_L"
  },
  {
   "name": "u_sched.p0f_bank_fast$eco",
   "master": "INVx2_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "u_sched.engine_tag[48]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_003504_"
    },
    "Y": {
     "new": "u_sched.p0f_bank_fast"
    }
   }
  },
  {
   "name": "u_sched.capture_urgent[0]$eco",
   "master": "NOR2x1_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "cap_head_valid[0]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_005714_"
    },
    "B": {
     "new": "u_sched.capture_wait_n[0][1]"
    },
    "Y": {
     "new": "u_sched.capture_urgent[0]"
    }
   }
  },
  {
   "name": "u_sched.capture_urgent[1]$eco",
   "master": "NOR2x1_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "cap_head_valid[1]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_002768_"
    },
    "B": {
     "new": "u_sched.capture_wait_n[1][1]"
    },
    "Y": {
     "new": "u_sched.capture_urgent[1]"
    }
   }
  },
  {
   "name": "u_sched.capture_bank_free$eco",
   "master": "AOI22x1_ASAP7_75t_L",
   "pins": {
    "A1": {
     "driver": [
      "u_sched.engine_tag[48]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_003504_"
    },
    "A2": {
     "new": "u_sched.capture_urgent[0]"
    },
    "B1": {
     "new": "u_sched.p0f_bank_fast"
    },
    "B2": {
     "new": "u_sched.capture_urgent[1]"
    },
    "Y": {
     "new": "u_sched.capture_bank_free"
    }
   }
  },
  {
   "name": "u_sched.p0f_grant_gate$eco",
   "master": "AND2x2_ASAP7_75t_L",
   "pins": {
    "A": {
     "new": "u_sched.p0f_grant_buffered"
    },
    "B": {
     "new": "u_sched.capture_bank_free"
    },
    "Y": {
     "driver": [
      "u_sched.u_grant_buffer",
      "Y"
     ],
     "net": "u_sched.engine_tag[61]"
    }
   }
  },
  {
   "name": "u_sched.capture_read[0]$eco",
   "master": "AND2x2_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "u_sched.u_grant_buffer",
      "Y"
     ],
     "net": "u_sched.engine_tag[61]"
    },
    "B": {
     "driver": [
      "u_sched.engine_tag[48]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_003504_"
    },
    "Y": {
     "new": "u_sched.capture_read[0]"
    }
   }
  },
  {
   "name": "u_sched.capture_write_grant[0]$eco",
   "master": "NOR2x1_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "cap_head_valid[0]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_005714_"
    },
    "B": {
     "new": "u_sched.capture_read[0]"
    },
    "Y": {
     "new": "u_sched.capture_write_grant[0]"
    }
   }
  },
  {
   "name": "u_sched.capture_wait_clear[0]$eco",
   "master": "OR2x2_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "ref_ram.reset_n$_DFF_P_",
      "QN"
     ],
     "net": "_002752_"
    },
    "B": {
     "new": "u_sched.capture_write_grant[0]"
    },
    "Y": {
     "new": "u_sched.capture_wait_clear[0]"
    }
   }
  },
  {
   "name": "u_sched.capture_wait_carry[0]$eco",
   "master": "NOR2x1_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "cap_head_valid[0]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_005714_"
    },
    "B": {
     "new": "u_sched.capture_wait_n[0][0]"
    },
    "Y": {
     "new": "u_sched.capture_wait_carry[0]"
    }
   }
  },
  {
   "name": "u_sched.capture_wait_next[0][0]$eco",
   "master": "AOI221x1_ASAP7_75t_L",
   "pins": {
    "A1": {
     "new": "u_sched.capture_wait_carry[0]"
    },
    "A2": {
     "new": "u_sched.capture_wait_n[0][1]"
    },
    "B1": {
     "driver": [
      "cap_head_valid[0]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_005714_"
    },
    "B2": {
     "new": "u_sched.capture_wait_n[0][0]"
    },
    "C": {
     "new": "u_sched.capture_wait_clear[0]"
    },
    "Y": {
     "new": "u_sched.capture_wait_next[0][0]"
    }
   }
  },
  {
   "name": "u_sched.capture_wait_next[0][1]$eco",
   "master": "AOI221x1_ASAP7_75t_L",
   "pins": {
    "A1": {
     "new": "u_sched.capture_wait_n[0][1]"
    },
    "A2": {
     "driver": [
      "cap_head_valid[0]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_005714_"
    },
    "B1": {
     "new": "u_sched.capture_wait_n[0][1]"
    },
    "B2": {
     "new": "u_sched.capture_wait_n[0][0]"
    },
    "C": {
     "new": "u_sched.capture_wait_clear[0]"
    },
    "Y": {
     "new": "u_sched.capture_wait_next[0][1]"
    }
   }
  },
  {
   "name": "u_sched.capture_read[1]$eco",
   "master": "AND2x2_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "u_sched.u_grant_buffer",
      "Y"
     ],
     "net": "u_sched.engine_tag[61]"
    },
    "B": {
     "new": "u_sched.p0f_bank_fast"
    },
    "Y": {
     "new": "u_sched.capture_read[1]"
    }
   }
  },
  {
   "name": "u_sched.capture_write_grant[1]$eco",
   "master": "NOR2x1_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "cap_head_valid[1]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_002768_"
    },
    "B": {
     "new": "u_sched.capture_read[1]"
    },
    "Y": {
     "new": "u_sched.capture_write_grant[1]"
    }
   }
  },
  {
   "name": "u_sched.capture_wait_clear[1]$eco",
   "master": "OR2x2_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "ref_ram.reset_n$_DFF_P_",
      "QN"
     ],
     "net": "_002752_"
    },
    "B": {
     "new": "u_sched.capture_write_grant[1]"
    },
    "Y": {
     "new": "u_sched.capture_wait_clear[1]"
    }
   }
  },
  {
   "name": "u_sched.capture_wait_carry[1]$eco",
   "master": "NOR2x1_ASAP7_75t_L",
   "pins": {
    "A": {
     "driver": [
      "cap_head_valid[1]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_002768_"
    },
    "B": {
     "new": "u_sched.capture_wait_n[1][0]"
    },
    "Y": {
     "new": "u_sched.capture_wait_carry[1]"
    }
   }
  },
  {
   "name": "u_sched.capture_wait_next[1][0]$eco",
   "master": "AOI221x1_ASAP7_75t_L",
   "pins": {
    "A1": {
     "new": "u_sched.capture_wait_carry[1]"
    },
    "A2": {
     "new": "u_sched.capture_wait_n[1][1]"
    },
    "B1": {
     "driver": [
      "cap_head_valid[1]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_002768_"
    },
    "B2": {
     "new": "u_sched.capture_wait_n[1][0]"
    },
    "C": {
     "new": "u_sched.capture_wait_clear[1]"
    },
    "Y": {
     "new": "u_sched.capture_wait_next[1][0]"
    }
   }
  },
  {
   "name": "u_sched.capture_wait_next[1][1]$eco",
   "master": "AOI221x1_ASAP7_75t_L",
   "pins": {
    "A1": {
     "new": "u_sched.capture_wait_n[1][1]"
    },
    "A2": {
     "driver": [
      "cap_head_valid[1]$_SDFFE_PN0P_",
      "QN"
     ],
     "net": "_002768_"
    },
    "B1": {
     "new": "u_sched.capture_wait_n[1][1]"
    },
    "B2": {
     "new": "u_sched.capture_wait_n[1][0]"
    },
    "C": {
     "new": "u_sched.capture_wait_clear[1]"
    },
    "Y": {
     "new": "u_sched.capture_wait_next[1][1]"
    }
   }
  }
 ],
 "reconnect": [
  {
   "instance": "u_sched.u_grant_buffer",
   "pin": "Y",
   "from": {
    "driver": [
     "u_sched.u_grant_buffer",
     "Y"
    ],
    "net": "u_sched.engine_tag[61]"
   },
   "to": {
    "new": "u_sched.p0f_grant_buffered"
   },
   "unbuffered": {
    "instance": "_177031_",
    "pin": "Y",
    "from": {
     "driver": [
      "_177031_",
      "Y"
     ],
     "net": "u_sched.p0f_grant_raw"
    }
   }
  }
 ]
}
