{
 "module": "l2_eco_repair_priority",
 "registers": {
  "u_issue_a.repair_first$_SDFF_PP0_": {
   "master": "DFFHQNx1_ASAP7_75t_R",
   "clock": "clk"
  },
  "u_issue_b.repair_first$_SDFF_PP0_": {
   "master": "DFFHQNx1_ASAP7_75t_R",
   "clock": "clk"
  }
 },
 "ports": {
  "rst_n": {
   "probe": "rst_n"
  },
  "valid_n[0]": {
   "register": "u_repair_queue.valid[0]$_SDFF_PP0_",
   "pin": "QN"
  },
  "loaded_n[0]": {
   "register": "u_repair_queue.loaded[0]$_SDFF_PP0_",
   "pin": "QN"
  },
  "valid_n[1]": {
   "register": "u_repair_queue.valid[1]$_SDFF_PP0_",
   "pin": "QN"
  },
  "loaded_n[1]": {
   "register": "u_repair_queue.loaded[1]$_SDFF_PP0_",
   "pin": "QN"
  },
  "valid_n[2]": {
   "register": "u_repair_queue.valid[2]$_SDFF_PP0_",
   "pin": "QN"
  },
  "loaded_n[2]": {
   "register": "u_repair_queue.loaded[2]$_SDFF_PP0_",
   "pin": "QN"
  },
  "valid_n[3]": {
   "register": "u_repair_queue.valid[3]$_SDFF_PP0_",
   "pin": "QN"
  },
  "loaded_n[3]": {
   "register": "u_repair_queue.loaded[3]$_SDFF_PP0_",
   "pin": "QN"
  },
  "valid_n[4]": {
   "register": "u_repair_queue.valid[4]$_SDFF_PP0_",
   "pin": "QN"
  },
  "loaded_n[4]": {
   "register": "u_repair_queue.loaded[4]$_SDFF_PP0_",
   "pin": "QN"
  },
  "valid_n[5]": {
   "register": "u_repair_queue.valid[5]$_SDFF_PP0_",
   "pin": "QN"
  },
  "loaded_n[5]": {
   "register": "u_repair_queue.loaded[5]$_SDFF_PP0_",
   "pin": "QN"
  },
  "valid_n[6]": {
   "register": "u_repair_queue.valid[6]$_SDFF_PP0_",
   "pin": "QN"
  },
  "loaded_n[6]": {
   "register": "u_repair_queue.loaded[6]$_SDFF_PP0_",
   "pin": "QN"
  },
  "valid_n[7]": {
   "register": "u_repair_queue.valid[7]$_SDFF_PP0_",
   "pin": "QN"
  },
  "loaded_n[7]": {
   "register": "u_repair_queue.loaded[7]$_SDFF_PP0_",
   "pin": "QN"
  },
  "entry_valid_a_n": {
   "register": "u_issue_a.entry_valid$_SDFF_PP0_",
   "pin": "QN"
  },
  "entry_source_a_n[0]": {
   "register": "u_issue_a.entry_source[0]$_DFF_P_",
   "pin": "QN"
  },
  "entry_source_a_n[1]": {
   "register": "u_issue_a.entry_source[1]$_SDFF_PP0_",
   "pin": "QN"
  },
  "repair_first_a_n": {
   "new_register": "u_issue_a.repair_first$_SDFF_PP0_",
   "pin": "QN"
  },
  "repair_first_a_next": {
   "new_register": "u_issue_a.repair_first$_SDFF_PP0_",
   "pin": "D"
  },
  "entry_valid_b_n": {
   "register": "u_issue_b.entry_valid$_SDFF_PP0_",
   "pin": "QN"
  },
  "entry_source_b_n[0]": {
   "register": "u_issue_b.entry_source[0]$_DFF_P_",
   "pin": "QN"
  },
  "entry_source_b_n[1]": {
   "register": "u_issue_b.entry_source[1]$_SDFF_PP0_",
   "pin": "QN"
  },
  "repair_first_b_n": {
   "new_register": "u_issue_b.repair_first$_SDFF_PP0_",
   "pin": "QN"
  },
  "repair_first_b_next": {
   "new_register": "u_issue_b.repair_first$_SDFF_PP0_",
   "pin": "D"
  },
  "write_now_a": {
   "probe": "probe[0]",
   "late": true
  },
  "write_now_b": {
   "probe": "probe[1]",
   "late": true
  },
  "fill_load": {
   "probe": "probe[2]"
  },
  "repair_valid_a": {
   "probe": "probe[3]",
   "late": true
  },
  "repair_valid_b": {
   "probe": "probe[4]",
   "late": true
  },
  "req_ready_next": {
   "register": "u_request_queue.req_ready$_SDFF_PP0_",
   "pin": "D",
   "late": true
  },
  "ready_held_next": {
   "register": "u_request_queue.ready_held$_SDFF_PP0_",
   "pin": "D",
   "late": true
  },
  "req_ready_next_new": {
   "register": "u_request_queue.req_ready$_SDFF_PP0_",
   "pin": "D"
  },
  "ready_held_next_new": {
   "register": "u_request_queue.ready_held$_SDFF_PP0_",
   "pin": "D"
  },
  "stall_n": {
   "probe": "probe[5]",
   "complement": true
  },
  "stall_new": {
   "substitute": true
  },
  "stall_new_n": {
   "substitute": true
  },
  "pending_a_new": {
   "substitute": true
  },
  "pending_a_new_n": {
   "substitute": true
  },
  "pending_b_new": {
   "substitute": true
  },
  "pending_b_new_n": {
   "substitute": true
  }
 },
 "substitutions": [
  {
   "within": "stall_n",
   "families": {
    "stall_n": [
     "stall_new_n",
     "stall_new"
    ],
    "entry_valid_a_n": [
     "pending_a_new_n",
     "pending_a_new"
    ],
    "entry_valid_b_n": [
     "pending_b_new_n",
     "pending_b_new"
    ]
   },
   "levels_below": 3
  }
 ],
 "late_weight": 8
}
