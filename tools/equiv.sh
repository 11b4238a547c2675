#!/bin/bash
set -euo pipefail

threads=4
removed=""
for word in "$@"; do
  key=${word%%=*}
  value=${word#*=}
  case $key in
    top|sources|netlist|stages|folder|libs|clocks|removed|threads) printf -v "$key" '%s' "$value" ;;
    *) echo "equiv.sh: unknown setting $key" >&2; exit 2 ;;
  esac
done

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done
remove_flags=()
for port in $removed; do
  remove_flags+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${remove_flags[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

python3 "$(dirname "$0")/remove_ports.py" "$netlist" "$work/in/net.v" "$top" $removed
cp -r "$stages" "$work/in/stages"

quoted_libs=$(printf "'%s', " $libs)
quoted_clocks=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|${quoted_libs%, }|" -e "s|@CLOCKS@|${quoted_clocks%, }|" \
  -e "s|@THREADS@|$threads|" "$(dirname "$0")/equiv_job.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -E 'Verdict' run.log || tail -5 run.log
exit $status
