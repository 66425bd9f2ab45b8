/* The small block model, cut off before irq */
library (itic_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,80");
    index_2("0,80");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("0.5,8");
  }
  lu_table_template(tree_2) {
    variable_1 : input_net_transition;
    index_1("0,80");
  }
  cell ("itic") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.3176;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree_2) {
          values("241.5,253.4");
        }
        cell_fall(tree_2) {
          values("252.7,265.1");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree_2) {
          values("295.7,307.6");
        }
        cell_fall(tree_2) {
          values("310.2,322.6");
        }
      }
    }
    pin("pclk") {
      direction : input;
      clock : true;
      capacitance : 0.9120;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.7724;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("-137.3,-129.5", "-122.2,-110.7");
        }
        fall_constraint(check_2x2) {
          values("-111.5,-104.3", "-96.8,-84.1");
        }
      }
    }
    pin("presetn") {
      direction : input;
      capacitance : 0.6120;
    }
    pin("det_ready") {
      direction : input;
      capacitance : 1.4531;
      rise_capacitance_range (1.1908, 1.4519);
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("203.6,196.5", "216.1,208.9");
        }
        fall_constraint(check_2x2) {
          values("200.8,191.8", "213.2,204.2");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("-16.3,-8.4", "-27.6,-19.7");
        }
        fall_constraint(check_2x2) {
          values("-24.6,-14.6", "-35.9,-25.9");
        }
      }
    }
    pin("det_valid") {
      direction : output;
      capacitance : 0.2670;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("178.0,197.6", "223.7,243.3");
        }
        cell_fall(delay_2x2) {
          values("175.7,192.3", "221.4,238.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("188.5,208.0", "234.1,253.7");
        }
        cell_fall(delay_2x2) {
          values("186.1,202.7", "231.8,248.4");
        }
      }
    }
    pin("smp_valid") {
      direction : input;
      capacitance : 0.9120;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("64.8,79.7", "53.7,68.5");
        }
        fall_constraint(check_2x2) {
          values("66.5,81.2", "55.3,70.0");
        }
      }
    }
    pin("smp_ready") {
      direction : output;
      capacitance : 0.2670;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("180.9,200.2", "226.5,245.9");
        }
        cell_fall(delay_2x2) {
          values("176.9,193.3", "222.6,238.9");
        }
      }
    }
    pin("nbr_valid") {
      direction : input;
      capacitance : 0.9110;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("-29.4,-42.9", "-17.1,-30.6");
        }
        fall_constraint(check_2x2) {
          values("-18.0,-31.2", "-5.7,-18.9");
        }
      }
    }
    pin("nbr_ready") {
      direction : output;
      capacitance : 0.2670;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("182.2,201.7", "227.9,247.3");
        }
        cell_fall(delay_2x2) {
          values("178.3,194.6", "224.0,240.3");
        }
      }
    }
    pin("apb_psel") {
      direction : input;
      capacitance : 0.7797;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("262.5,277.5", "251.3,266.3");
        }
        fall_constraint(check_2x2) {
          values("269.0,283.7", "257.8,272.5");
        }
      }
    }
    bus("apb_prdata") {
      bus_type : apb_prdata;
      direction : output;
      pin("apb_prdata[1]") {
        capacitance : 0.2330;
        timing() {
          related_pin : "pclk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
            values("201.3,220.8", "247.0,266.4");
          }
          cell_fall(delay_2x2) {
            values("197.4,213.7", "243.1,259.4");
          }
        }
      }
      pin("apb_prdata[0]") {
        capacitance : 0.2330;
        timing() {
          related_pin : "pclk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
            values("199.8,219.3", "245.5,264.9");
          }
          cell_fall(delay_2x2) {
            values("195.9,212.2", "241.6,257.9");
          }
        }
      }
    }
