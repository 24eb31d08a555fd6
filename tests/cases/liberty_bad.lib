/* Wrong on purpose: the Liberty check must fail on this model. epoch has no
   pin, fabric_clk has no late clock-tree arc, sample_valid has no hold arc,
   core_rst_n has a hold arc, test_mode has a setup arc, hrdata[0] has no arc,
   irq is timed from core_clk, and core_clk's latency of 9.9 ns matches no
   figure of the integration notes. */
library (stap_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,0.1");
  }
  cell ("stap") {
    pin("core_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
          values("9.9,10.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
          values("9.9,10.0");
        }
      }
    }
    pin("fabric_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
          values("0.3,0.4");
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
      }
    }
    pin("fabric_rst_n") {
      direction : input;
      timing() {
        related_pin : "fabric_clk";
        timing_type : setup_rising;
      }
    }
    pin("sample_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
      }
    }
    bus("haddr") {
      direction : input;
      pin("haddr[0]") {
      }
    }
    pin("hrdata[0]") {
      direction : output;
    }
    pin("irq") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
      }
    }
    pin("test_mode") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
      }
    }
  }
}
