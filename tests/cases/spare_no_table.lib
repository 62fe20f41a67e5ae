/* ==========================================================================
   spare_no_table.lib: spare cells with a delay table missing
   ==========================================================================
   Every spare cell and the weak drivers are present with small invented
   tables. The NAND2 arc has no cell_fall table, so the reach cannot be
   derived for it. */

library (spare_case) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.1, 0.5");
    index_2 ("0.001, 0.1");
  }
  cell (sg13g2_inv_1) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_buf_1) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (X) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_sdfrbpq_1) {
    pin (CLK) {
      direction : input;
      capacitance : 0.003;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Q) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_inv_2) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_buf_2) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  /* No cell_fall table on this arc */
  cell (sg13g2_nand2_1) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_nor2_1) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_a21oi_1) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_o21ai_1) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_xor2_1) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_mux2_1) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_dlygate4sd3_1) {
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
  cell (sg13g2_sdfrbp_1) {
    pin (CLK) {
      direction : input;
      capacitance : 0.003;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Q) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        cell_fall (delay_2x2) {
          values ("0.05, 0.45", "0.15, 0.55");
        }
        rise_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
        fall_transition (delay_2x2) {
          values ("0.03, 0.43", "0.13, 0.53");
        }
      }
    }
  }
}
