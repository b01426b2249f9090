# Options, file list and build shared by the run.sh of the project's own benches

# bench_options ARGS: sets lanes (8 or 4), bad (0 or 1) and define, or exits 2.
# Eight lanes keep the package's default, so that build is the one the other
# benches and sign-off use. Four lanes set KVQ_LANES as the derivative does.
bench_options() {
  lanes=8
  bad=0
  while [ $# -gt 0 ]; do
    case "$1" in
      --lanes)
        lanes=${2:-}
        shift 2 || exit 2
        ;;
      --bad)
        bad=1
        shift
        ;;
      *)
        echo "usage: $0 [--lanes 4|8] [--bad]"
        exit 2
        ;;
    esac
  done
  case "$lanes" in
    8) define= ;;
    4) define=-DKVQ_LANES=4 ;;
    *)
      echo "lanes must be 4 or 8, not \"$lanes\""
      exit 2
      ;;
  esac
}

# bench_file_list RTL OUT MODULE FILE...: writes OUT/files.f, the RTL and
# simulation models of tb/files.f with rtl/ replaced by RTL, the bench's
# package and the given files. Returns 1 when RTL/MODULE is not in the list.
bench_file_list() {
  rtl=$1
  out=$2
  module=$3
  shift 3
  mkdir -p "$out"
  {
    grep -e '^rtl/' -e '^sim/' tb/files.f | sed "s#^rtl/#$rtl/#"
    echo tb/kvq_tb_pkg.sv
    for file in "$@"; do
      echo "$file"
    done
  } > "$out/files.f"
  if ! grep -q "^$rtl/$module\$" "$out/files.f"; then
    echo "no RTL file list from tb/files.f"
    return 1
  fi
}

# bench_verilate OUT TOP OPTION...: builds OUT/files.f into OUT/obj with the
# lane define and the given options, its log in OUT/build.log
bench_verilate() {
  out=$1
  top=$2
  shift 2
  if ! verilator --binary --timing -Wno-fatal -j 4 "$@" $define --top-module "$top" -f "$out/files.f" \
      --Mdir "$out/obj" >"$out/build.log" 2>&1; then
    echo "build failed, see $out/build.log"
    return 1
  fi
}
