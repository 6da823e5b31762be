#!/bin/bash
# scripts/bist_table.sh NETLIST FAULT_LIST TABLE
set -uo pipefail
netlist=$1
faults=$2
table=$3
work=${table%.txt}

if [ ! -s "$netlist" ]; then
  echo "FAIL not run: no netlist at $netlist"
  exit 1
fi
if [ "$(awk '{ print $1 }' "$faults" | sort -n | tr '\n' ' ')" != "0 1 2 3 4 5 6 7 8 " ]; then
  echo "FAIL not run: $faults must plant one fault in each of macros 0 to 8"
  exit 1
fi
mkdir -p $work "$(dirname "$table")"
rm -f "$table" "$table.part"

# RUNS
# A run is judged from its log and not from the bench's verdict, because a
# planted fault makes the bench fail on purpose.
failures=0
row() {
  local run=$1 fault=$2 expected=$3 log=$4
  local flags cycles seen status verdict
  flags=$(sed -n 's/^macro \([0-8]\) .*: \(pass\|FAIL\)$/\1 \2/p' "$log" | sort -n | awk '{ printf "%s", $2 == "FAIL" ? "F" : "." }')
  cycles=$(sed -n 's/^BIST done between \([0-9]*\) and \([0-9]*\) core cycles.*/\1 to \2/p' "$log")
  if [ ${#flags} -ne 9 ] || [ -z "$cycles" ]; then
    seen="none"
    status="-"
    cycles="-"
    verdict=FAIL
  else
    seen=$flags
    status=$(awk -v flags=$flags 'BEGIN { word = 1; for (i = 1; i <= 9; i++) if (substr(flags, i, 1) == "F") word += 2 ^ i; printf "0x%03x", word }')
    verdict=pass
    [ "$flags" = "$expected" ] || verdict=FAIL
  fi
  if [ "$run" = clean ] && ! grep -q '^PASS' "$log"; then
    verdict=FAIL
  fi
  [ $verdict = pass ] || failures=$((failures + 1))
  printf "%-9s %-27s %-10s %-10s %-7s %-13s %s\n" "$run" "$fault" "$expected" "$seen" "$status" "$cycles" "$verdict" >> "$table.part"
}

printf "%-9s %-27s %-10s %-10s %-7s %-13s %s\n" run "planted fault" expected seen status "done after" verdict > "$table.part"

start=$(date +%s)
scripts/check_sim.sh tests/bist_netlist_tb.sv "$netlist" $work/clean.log > /dev/null
row clean none ......... $work/clean.log

while read -r macro scope bit value; do
  expected=$(printf '%*s' 9 '' | tr ' ' . | sed "s/./F/$((macro + 1))")
  scripts/check_sim.sh tests/bist_netlist_tb.sv "$netlist" $work/macro$macro.log \
    +stuck_scope=$scope +stuck_bit=$bit +stuck_value=$value > /dev/null
  row "macro $macro" "$scope bit $bit at $value" $expected $work/macro$macro.log
done < "$faults"

mv "$table.part" "$table"
cat "$table"
echo "flags of macros 0 to 8 from the left (F set), BIST_STATUS as captured, core cycles from the request; $(( $(date +%s) - start )) s"
if [ $failures -gt 0 ]; then
  echo "FAIL $failures of the BIST runs did not show the flags expected"
  exit 1
fi
echo "PASS clean run passes every macro, and each planted fault sets exactly its own macro's flag"
