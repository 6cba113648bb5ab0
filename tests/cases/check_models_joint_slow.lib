library (nde_slow) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.03905,0.0966,0.174,0.3294,0.6408,1.263,2.499186");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.03905,0.0966,0.174,0.3294,0.6408,1.263,2.499186");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.038903,0.0966,0.174,0.3294,0.6408,1.263,2.489771");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.038903,0.0966,0.174,0.3294,0.6408,1.263,2.489771");
  }
  lu_table_template(template_11) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.489771");
    index_2("0.00102,0.0234,0.18,0.3");
  }
  lu_table_template(template_12) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00102,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_18) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506383");
    index_2("0.0024193,0.0234,0.18,0.3");
  }
  lu_table_template(template_19) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0024193,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_20) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039162,0.0966,0.174,0.3294,0.6408,1.263,2.506383");
  }
  lu_table_template(template_21) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039162,0.0966,0.174,0.3294,0.6408,1.263,2.506383");
  }
  cell ("nde_top") {
    area : 4144734.503;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0516;
      rise_capacitance : 0.051622;
      rise_capacitance_range (0.051622, 0.051622);
      fall_capacitance : 0.050995;
      fall_capacitance_range (0.050995, 0.050995);
      max_transition : 2.49919;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.58963,0.59147,0.5935,0.59868,0.60108,0.60554,0.6131,0.62865,0.6539");
        }
        fall_constraint(template_1) {
 values("0.50892,0.50917,0.50944,0.5106,0.51531,0.52216,0.53059,0.53674,0.54146");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("7.79708");
        }
        fall_constraint(scalar) {
          values("7.79708");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("1.29528,1.30615,1.31809,1.35064,1.38537,1.44116,1.5207,1.63143,1.78684");
        }
        cell_fall(template_2) {
 values("1.301,1.31106,1.32213,1.35276,1.38878,1.44561,1.52556,1.63153,1.77653");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("1.90994,1.9208,1.93274,1.96529,2.00003,2.05582,2.13536,2.2461,2.40152");
        }
        cell_fall(template_2) {
 values("1.8382,1.84827,1.85933,1.88996,1.92598,1.98281,2.06276,2.16874,2.31374");
        }
      }
    }
    pin("head_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0717;
      rise_capacitance : 0.071652;
      rise_capacitance_range (0.071652, 0.071652);
      fall_capacitance : 0.071026;
      fall_capacitance_range (0.071026, 0.071026);
      max_transition : 2.48977;
      timing() {
        related_pin : "head_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_4) {
 values("0.17736,0.17918,0.18116,0.18563,0.18813,0.19321,0.20144,0.21706,0.24406");
        }
        fall_constraint(template_4) {
 values("0.28083,0.28112,0.28144,0.2832,0.28774,0.29404,0.30231,0.3099,0.31685");
        }
      }
      timing() {
        related_pin : "head_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("8.37024");
        }
        fall_constraint(scalar) {
          values("8.37024");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_5) {
 values("0.25544,0.26625,0.27806,0.30942,0.34316,0.39779,0.4766,0.58579,0.73712");
        }
        cell_fall(template_5) {
 values("0.26453,0.27458,0.28555,0.31553,0.35027,0.40546,0.4842,0.58922,0.7306");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_5) {
 values("0.26139,0.2722,0.28401,0.31537,0.34911,0.40374,0.48255,0.59175,0.74318");
        }
        cell_fall(template_5) {
 values("0.26983,0.27988,0.29084,0.32083,0.35556,0.41074,0.48947,0.59447,0.73598");
        }
      }
    }
    pin("head_valid") {
      direction : output;
      capacitance : 0.0010;
      rise_capacitance : 0.001020;
      rise_capacitance_range (0.001020, 0.001020);
      fall_capacitance : 0.001020;
      fall_capacitance_range (0.001020, 0.001020);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "head_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_11) {
 values("1.05802,1.16574,1.84705,2.36835",\
 "1.11205,1.21976,1.90107,2.42237",\
 "1.14584,1.25356,1.93487,2.45617",\
 "1.20058,1.3083,1.98961,2.51091",\
 "1.2796,1.38732,2.06863,2.58993",\
 "1.38927,1.49699,2.17829,2.69959",\
 "1.54166,1.64937,2.33068,2.85198");
        }
        rise_transition(template_12) {
 values("0.04016,0.1598,0.25509,0.41456,0.68192,1.13226,1.87249");
        }
        cell_fall(template_11) {
 values("1.01632,1.11141,1.69152,2.13522",\
 "1.07034,1.16543,1.74554,2.18924",\
 "1.10414,1.19923,1.77933,2.22304",\
 "1.15888,1.25397,1.83408,2.27778",\
 "1.2379,1.33299,1.9131,2.3568",\
 "1.34757,1.44266,2.02277,2.46647",\
 "1.49996,1.59506,2.17516,2.61886");
        }
        fall_transition(template_12) {
 values("0.03481,0.13261,0.20916,0.33776,0.55435,0.91651,1.51958");
        }
      }
      timing() {
        related_pin : "head_clk";
        timing_type : rising_edge;
        cell_rise(template_11) {
 values("1.05924,1.16696,1.84827,2.36957",\
 "1.11327,1.22098,1.90229,2.42359",\
 "1.14706,1.25478,1.93609,2.45739",\
 "1.2018,1.30952,1.99083,2.51213",\
 "1.28082,1.38854,2.06985,2.59114",\
 "1.39049,1.49821,2.17951,2.70081",\
 "1.54287,1.65059,2.3319,2.8532");
        }
        rise_transition(template_12) {
 values("0.04016,0.1598,0.25509,0.41456,0.68192,1.13226,1.87249");
        }
        cell_fall(template_11) {
 values("1.01806,1.11315,1.69326,2.13696",\
 "1.07208,1.16718,1.74728,2.19098",\
 "1.10588,1.20097,1.78108,2.22478",\
 "1.16062,1.25571,1.83582,2.27952",\
 "1.23964,1.33473,1.91484,2.35854",\
 "1.34931,1.44441,2.02451,2.46821",\
 "1.50171,1.5968,2.1769,2.62061");
        }
        fall_transition(template_12) {
 values("0.03481,0.13261,0.20916,0.33776,0.55435,0.91651,1.51958");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      capacitance : 0.0024;
      rise_capacitance : 0.002419;
      rise_capacitance_range (0.002419, 0.002419);
      fall_capacitance : 0.002419;
      fall_capacitance_range (0.002419, 0.002419);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_18) {
 values("0.84144,0.93794,1.61949,2.14141",\
 "0.89797,0.99447,1.67602,2.19794",\
 "0.93345,1.02994,1.71149,2.23341",\
 "0.98988,1.08638,1.76792,2.28985",\
 "1.06888,1.16537,1.84692,2.36884",\
 "1.17821,1.27471,1.95625,2.47817",\
 "1.32791,1.42441,2.10595,2.62787");
        }
        rise_transition(template_19) {
 values("0.03595,0.15759,0.25396,0.41411,0.6817,1.12828,1.87302");
        }
        cell_fall(template_18) {
 values("0.83368,0.91954,1.4995,1.94303",\
 "0.89021,0.97607,1.55603,1.99956",\
 "0.92568,1.01154,1.5915,2.03503",\
 "0.98211,1.06798,1.64794,2.09147",\
 "1.06111,1.14697,1.72693,2.17046",\
 "1.17044,1.2563,1.83627,2.27979",\
 "1.32014,1.406,1.98597,2.42949");
        }
        fall_transition(template_19) {
 values("0.03204,0.12983,0.2076,0.33691,0.55429,0.91617,1.51959");
        }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        cell_rise(template_18) {
 values("0.84207,0.93857,1.62011,2.14204",\
 "0.8986,0.9951,1.67664,2.19857",\
 "0.93407,1.03057,1.71211,2.23404",\
 "0.99051,1.08701,1.76855,2.29048",\
 "1.0695,1.166,1.84754,2.36947",\
 "1.17883,1.27533,1.95688,2.4788",\
 "1.32853,1.42503,2.10658,2.6285");
        }
        rise_transition(template_19) {
 values("0.03595,0.15759,0.25396,0.41411,0.6817,1.12828,1.87302");
        }
        cell_fall(template_18) {
 values("0.83434,0.9202,1.50017,1.9437",\
 "0.89087,0.97673,1.5567,2.00023",\
 "0.92634,1.01221,1.59217,2.0357",\
 "0.98278,1.06864,1.64861,2.09213",\
 "1.06177,1.14764,1.7276,2.17113",\
 "1.1711,1.25697,1.83693,2.28046",\
 "1.32081,1.40667,1.98663,2.43016");
        }
        fall_transition(template_19) {
 values("0.03204,0.12983,0.2076,0.33691,0.55429,0.91617,1.51959");
        }
      }
    }
    pin("reg_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0221;
      rise_capacitance : 0.022124;
      rise_capacitance_range (0.022124, 0.022124);
      fall_capacitance : 0.021498;
      fall_capacitance_range (0.021498, 0.021498);
      max_transition : 2.50638;
      timing() {
        related_pin : "reg_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_20) {
 values("0.16865,0.17054,0.17263,0.17839,0.18097,0.18649,0.19427,0.20999,0.23496");
        }
        fall_constraint(template_20) {
 values("0.29717,0.29738,0.29761,0.29831,0.30294,0.30873,0.31678,0.32246,0.32648");
        }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.31068");
        }
        fall_constraint(scalar) {
          values("3.31068");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_21) {
 values("0.31406,0.32497,0.33703,0.37059,0.40606,0.46249,0.54148,0.6508,0.80047");
        }
        cell_fall(template_21) {
 values("0.33568,0.34574,0.35688,0.3879,0.42439,0.48096,0.56008,0.66436,0.80354");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_21) {
 values("0.31634,0.32725,0.33931,0.37287,0.40834,0.46477,0.54376,0.65308,0.80275");
        }
        cell_fall(template_21) {
 values("0.3376,0.34767,0.3588,0.38983,0.42632,0.48288,0.562,0.66629,0.80548");
        }
      }
    }
  }
}
