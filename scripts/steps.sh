# Steps of a check script: start runs a step in the background into a log of its own,
# finish waits for the group and counts its results in order. The caller sets logs.
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
missed=()
started=$SECONDS

group=()
start() {
  local name=$1
  shift
  local file
  file="$logs/$(echo "$name" | tr -c 'A-Za-z0-9_\n-' '_').log"
  echo "=== $name (log $file)"
  (
    begin=$SECONDS
    "$@" >"$file" 2>&1
    code=$?
    echo "$code $((SECONDS - begin))" >"$file.status"
  ) &
  group+=("$name|$file")
}

finish() {
  wait
  local entry name file code seconds
  for entry in "${group[@]}"; do
    name=${entry%%|*}
    file=${entry#*|}
    if [ -s "$file.status" ]; then
      read -r code seconds <"$file.status"
    else
      code=1
      seconds=0
    fi
    if [ "$code" -eq 0 ]; then
      passed=$((passed + 1))
      echo "--- pass: $name ($seconds s)"
    else
      failed=$((failed + 1))
      missed+=("$name")
      echo "--- FAIL: $name ($seconds s), last lines of $file:"
      tail -n 15 "$file"
    fi
  done
  group=()
}

