script_dir = File.expand_path(File.dirname(__FILE__))
diode_presence = evaluate_nets(gate, { "d" => diode }, "put('has_diode', area(d) > 0.16 ? 1 : 0)")
