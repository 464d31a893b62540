# Each step leaves LOG/NAME.status holding its verdict, so that steps may run in the background.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name started $(date +%H:%M)"
  if "$@" >"$LOG/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$LOG/$name.status"
  else
    echo "FAIL $((SECONDS - start))" >"$LOG/$name.status"
  fi
  echo "--- $name: $(cat "$LOG/$name.status") s"
  tail -n 3 "$LOG/$name.log"
}
