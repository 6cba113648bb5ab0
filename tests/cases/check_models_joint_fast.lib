library (nde_fast) {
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
  nom_temperature : -40.0;
  nom_voltage : 1.32;

  voltage_map("VDD", 1.32);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039041,0.0966,0.174,0.3294,0.6408,1.263,2.498622");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039041,0.0966,0.174,0.3294,0.6408,1.263,2.498622");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.038888,0.0966,0.174,0.3294,0.6408,1.263,2.488832");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.038888,0.0966,0.174,0.3294,0.6408,1.263,2.488832");
  }
  lu_table_template(template_12) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.038888,0.0966,0.174,0.3294,0.6408,1.263,2.488832");
    index_2("0.00102,0.0234,0.18,0.3");
  }
  lu_table_template(template_13) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00102,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_14) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.038888,0.0966,0.174,0.3294,0.6408,1.263,2.488832");
    index_2("0.00102,0.0234,0.108,0.18,0.3");
  }
  lu_table_template(template_15) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00102,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_20) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506255");
    index_2("0.0024193,0.0234,0.18,0.3");
  }
  lu_table_template(template_21) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0024193,0.0234,0.039,0.108,0.18,0.3");
  }
  lu_table_template(template_22) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506255");
    index_2("0.0024193,0.0234,0.108,0.18,0.3");
  }
  lu_table_template(template_23) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0024193,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_24) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.03916,0.0966,0.174,0.3294,0.6408,1.263,2.506255");
  }
  lu_table_template(template_25) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.03916,0.0966,0.174,0.3294,0.6408,1.263,2.506255");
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
      capacitance : 0.0540;
      rise_capacitance : 0.054018;
      rise_capacitance_range (0.054018, 0.054018);
      fall_capacitance : 0.053568;
      fall_capacitance_range (0.053568, 0.053568);
      max_transition : 2.49862;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.35643,0.35721,0.35808,0.36051,0.36369,0.3683,0.37692,0.39303,0.42425");
        }
        fall_constraint(template_1) {
 values("0.31028,0.31095,0.31167,0.3135,0.31413,0.31491,0.31382,0.30823,0.291");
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
 values("0.62445,0.63171,0.6397,0.66111,0.68073,0.70855,0.74848,0.80644,0.8882");
        }
        cell_fall(template_2) {
 values("0.63159,0.63879,0.64672,0.66783,0.68618,0.71207,0.74715,0.79429,0.85184");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("0.86734,0.8746,0.88259,0.904,0.92363,0.95144,0.99138,1.04934,1.13111");
        }
        cell_fall(template_2) {
 values("0.84048,0.84768,0.8556,0.87671,0.89507,0.92096,0.95604,1.00318,1.06074");
        }
      }
    }
    pin("head_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0740;
      rise_capacitance : 0.074048;
      rise_capacitance_range (0.074048, 0.074048);
      fall_capacitance : 0.073599;
      fall_capacitance_range (0.073599, 0.073599);
      max_transition : 2.48883;
      timing() {
        related_pin : "head_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_4) {
 values("0.06546,0.06626,0.06714,0.06963,0.07277,0.07758,0.08667,0.10354,0.136");
        }
        fall_constraint(template_4) {
 values("0.10697,0.1077,0.10851,0.11032,0.11122,0.11234,0.1117,0.107,0.09159");
        }
      }
      timing() {
        related_pin : "head_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("8.37025");
        }
        fall_constraint(scalar) {
          values("8.37025");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_5) {
 values("0.12196,0.12928,0.13727,0.15758,0.17646,0.20371,0.24297,0.29967,0.38085");
        }
        cell_fall(template_5) {
 values("0.12568,0.13297,0.14092,0.16088,0.17865,0.20406,0.2385,0.28442,0.3416");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_5) {
 values("0.12485,0.13218,0.14017,0.16047,0.17935,0.2066,0.24587,0.30256,0.38379");
        }
        cell_fall(template_5) {
 values("0.12823,0.13552,0.14347,0.16344,0.18121,0.20662,0.24106,0.28699,0.34424");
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
        cell_rise(template_12) {
 values("0.44872,0.49318,0.77141,0.98428",\
 "0.46406,0.50852,0.78674,0.99962",\
 "0.4844,0.52886,0.80708,1.01996",\
 "0.50333,0.54778,0.82601,1.03888",\
 "0.53065,0.57511,0.85333,1.06621",\
 "0.57004,0.6145,0.89272,1.1056",\
 "0.62696,0.67142,0.94964,1.16251",\
 "0.70858,0.75303,1.03126,1.24413");
        }
        rise_transition(template_13) {
 values("0.01667,0.06661,0.10625,0.17235,0.46904,0.77864");
        }
        cell_fall(template_14) {
 values("0.42912,0.46879,0.5956,0.70285,0.88164",\
 "0.44446,0.48412,0.61094,0.71819,0.89698",\
 "0.4648,0.50446,0.63127,0.73852,0.91732",\
 "0.48372,0.52339,0.6502,0.75745,0.93624",\
 "0.51105,0.55071,0.67752,0.78477,0.96357",\
 "0.55044,0.5901,0.71691,0.82416,1.00296",\
 "0.60736,0.64702,0.77383,0.88108,1.05988",\
 "0.68898,0.72864,0.85545,0.9627,1.14149");
        }
        fall_transition(template_15) {
 values("0.01471,0.05514,0.08665,0.13989,0.22939,0.3793,0.62881");
        }
      }
      timing() {
        related_pin : "head_clk";
        timing_type : rising_edge;
        cell_rise(template_12) {
 values("0.44903,0.49349,0.77171,0.98458",\
 "0.46437,0.50882,0.78705,0.99992",\
 "0.4847,0.52916,0.80738,1.02026",\
 "0.50363,0.54809,0.82631,1.03918",\
 "0.53095,0.57541,0.85363,1.06651",\
 "0.57034,0.6148,0.89302,1.1059",\
 "0.62726,0.67172,0.94994,1.16282",\
 "0.70888,0.75334,1.03156,1.24444");
        }
        rise_transition(template_13) {
 values("0.01667,0.06661,0.10625,0.17236,0.46904,0.77864");
        }
        cell_fall(template_14) {
 values("0.42942,0.46909,0.5959,0.70315,0.88194",\
 "0.44476,0.48442,0.61124,0.71849,0.89728",\
 "0.4651,0.50476,0.63157,0.73882,0.91762",\
 "0.48402,0.52369,0.6505,0.75775,0.93654",\
 "0.51135,0.55101,0.67782,0.78507,0.96387",\
 "0.55074,0.5904,0.71721,0.82446,1.00326",\
 "0.60766,0.64732,0.77413,0.88138,1.06017",\
 "0.68927,0.72894,0.85575,0.963,1.14179");
        }
        fall_transition(template_15) {
 values("0.01471,0.05514,0.08665,0.13989,0.22939,0.3793,0.62881");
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
        cell_rise(template_20) {
 values("0.35826,0.39857,0.67709,0.89012",\
 "0.396,0.43631,0.71483,0.92785",\
 "0.41601,0.45632,0.73484,0.94787",\
 "0.44345,0.48376,0.76228,0.9753",\
 "0.48222,0.52253,0.80105,1.01408",\
 "0.53757,0.57788,0.8564,1.06943",\
 "0.61644,0.65675,0.93527,1.14829");
        }
        rise_transition(template_21) {
 values("0.01558,0.06569,0.10565,0.28336,0.46906,0.77871");
        }
        cell_fall(template_22) {
 values("0.35474,0.39026,0.51687,0.62422,0.80307",\
 "0.39247,0.42799,0.5546,0.66195,0.8408",\
 "0.41249,0.448,0.57462,0.68197,0.86082",\
 "0.43992,0.47544,0.60205,0.7094,0.88825",\
 "0.47869,0.51421,0.64082,0.74817,0.92703",\
 "0.53405,0.56957,0.69618,0.80353,0.98238",\
 "0.61291,0.64843,0.77504,0.88239,1.06124");
        }
        fall_transition(template_23) {
 values("0.01382,0.05407,0.08604,0.13945,0.22922,0.37915,0.62881");
        }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        cell_rise(template_20) {
 values("0.35858,0.3989,0.67742,0.89044",\
 "0.39632,0.43663,0.71515,0.92817",\
 "0.41633,0.45664,0.73517,0.94819",\
 "0.44377,0.48408,0.7626,0.97562",\
 "0.48254,0.52285,0.80137,1.0144",\
 "0.53789,0.57821,0.85673,1.06975",\
 "0.61676,0.65707,0.93559,1.14861");
        }
        rise_transition(template_21) {
 values("0.01564,0.06576,0.10572,0.28342,0.46913,0.77878");
        }
        cell_fall(template_22) {
 values("0.35506,0.39058,0.51719,0.62454,0.80339",\
 "0.3928,0.42832,0.55493,0.66228,0.84113",\
 "0.41281,0.44833,0.57494,0.68229,0.86114",\
 "0.44025,0.47576,0.60238,0.70973,0.88858",\
 "0.47902,0.51454,0.64115,0.7485,0.92735",\
 "0.53437,0.56989,0.6965,0.80385,0.9827",\
 "0.61324,0.64876,0.77537,0.88272,1.06157");
        }
        fall_transition(template_23) {
 values("0.01382,0.05407,0.08604,0.13945,0.22922,0.37915,0.62881");
        }
      }
    }
    pin("reg_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0245;
      rise_capacitance : 0.024520;
      rise_capacitance_range (0.024520, 0.024520);
      fall_capacitance : 0.024071;
      fall_capacitance_range (0.024071, 0.024071);
      max_transition : 2.50626;
      timing() {
        related_pin : "reg_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_24) {
 values("0.06169,0.06247,0.06333,0.06574,0.06889,0.07332,0.08196,0.09803,0.12858");
        }
        fall_constraint(template_24) {
 values("0.11156,0.11224,0.11299,0.11506,0.11581,0.11672,0.11539,0.10937,0.09235");
        }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.31067");
        }
        fall_constraint(scalar) {
          values("3.31067");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_25) {
 values("0.14053,0.14783,0.15589,0.17826,0.19827,0.2257,0.26447,0.31981,0.39866");
        }
        cell_fall(template_25) {
 values("0.14834,0.15559,0.16359,0.18579,0.20461,0.23027,0.26406,0.30835,0.36341");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_25) {
 values("0.14176,0.14906,0.15712,0.17949,0.1995,0.22693,0.2657,0.32104,0.39989");
        }
        cell_fall(template_25) {
 values("0.14946,0.15671,0.16471,0.18691,0.20573,0.23139,0.26517,0.30946,0.36452");
        }
      }
    }
  }
}
