# Cut netlists to BLIF for ABC's combinational equivalence check
yosys -import
set work $::env(EQUIV_DIR)

read_liberty -ignore_miss_func $::env(EQUIV_LIBERTY)
read_json $work/gold.json
read_json $work/gate.json
flatten
opt_clean -purge
design -save cut

foreach side {gold gate} {
  design -load cut
  hierarchy -top $side
  opt_clean -purge
  stat
  write_blif $work/$side.blif
}
