model/fmt_model.sv
tb/fmt_bench_pkg.sv
tb/fmt_tb.sv
