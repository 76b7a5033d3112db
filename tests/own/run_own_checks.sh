#!/bin/bash
# Runs the project's own sign-off checks and holds them to signoff/pending:
# run_own_checks.sh OUT_DIR NAME=TARGET ...
# A failing check needs a row under its name (a key without a colon), and a row needs a failing check.

out=$1
shift
pending=${OWN_PENDING:-signoff/pending}
mkdir -p "$out" || { echo "FAIL own checks: cannot make $out"; exit 1; }

listed() {
  [ -f "$pending" ] && awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$pending"
}

status=0
: > "$out/summary.txt"
for pair in "$@"; do
  name=${pair%%=*}
  target=${pair#*=}
  if [ -z "$name" ] || [ "$name" = "$pair" ] || [[ "$name" == *:* ]]; then
    echo "FAIL own checks: malformed entry '$pair'"
    exit 1
  fi
  if ${MAKE:-make} --no-print-directory $target > "$out/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  if [ $result = FAIL ] && listed "$name"; then
    verdict="FAIL (pending: $(awk -v key="$name" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending"))"
  elif [ $result = FAIL ]; then
    verdict="FAIL, not in $pending"
    status=1
  elif listed "$name"; then
    verdict="PASS, but $pending still lists it"
    status=1
  else
    verdict=PASS
  fi
  printf '%-20s %-28s %s\n' "$name" "$target" "$verdict" | tee -a "$out/summary.txt"
done

# rows without a colon that name no check run here
if [ -f "$pending" ]; then
  for key in $(awk '$1 !~ /:/ && $1 !~ /^#/ && NF > 0 { print $1 }' "$pending"); do
    known=0
    for pair in "$@"; do [ "${pair%%=*}" = "$key" ] && known=1; done
    if [ $known = 0 ]; then
      echo "FAIL own checks: $pending lists $key, which is no own check" | tee -a "$out/summary.txt"
      status=1
    fi
  done
fi

if [ $status = 0 ]; then echo "own checks: every failure is listed"; else echo "FAIL own checks"; fi
exit $status
