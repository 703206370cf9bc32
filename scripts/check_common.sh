# Check reporting and steps

passed=0
failed=0

summary() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && exit 0
  exit 1
}

stop() {
  echo "FAIL $*"
  failed=$((failed + 1))
  summary
}

# Run a step under a time limit and stop on any error
run() {
  local name=$1 limit=$2
  shift 2
  echo "$check_name: $name"
  timeout "$limit" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    tail -n 20 "$work/$name.log"
    stop "$name timed out after $limit s"
  elif [ "$status" -ne 0 ]; then
    tail -n 20 "$work/$name.log"
    stop "$name exited with status $status (log $work/$name.log)"
  fi
}
