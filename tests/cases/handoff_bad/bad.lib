/* =============================================================================
   bad.lib : timing model with wrong and missing arcs
   =============================================================================
   bk_ready has a setup time 100 ps short, bk_valid has fast-corner delays
   and no early arc, pt_valid has no arc, pt_strobe is not a port of the
   block, and every other port is missing. */
library (bucket_engine_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  /* Early times stand in the groups with an sdf_cond. */
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 100");
    index_2("0, 100");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 100");
    index_2("0.24, 50");
  }
  lu_table_template(insertion) {
    variable_1 : input_net_transition;
    index_1("0, 100");
  }
  cell ("bucket_engine") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(insertion) {
          values("100, 120");
        }
        cell_fall(insertion) {
          values("100, 120");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(insertion) {
          values("150, 170");
        }
        cell_fall(insertion) {
          values("150, 170");
        }
      }
    }
    pin("bk_ready") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("40, 60", "40, 60");
        }
        fall_constraint(constraint) {
          values("40, 60", "40, 60");
        }
      }
    }
    pin("bk_valid") {
      direction : output;
      capacitance : 0.24;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("300, 400", "320, 420");
        }
        cell_fall(delay) {
          values("300, 400", "320, 420");
        }
      }
    }
    pin("pt_valid") {
      direction : input;
    }
    pin("pt_strobe") {
      direction : input;
    }
  }
}
