#!/bin/bash
# runs each named make target, keeps going, and prints one closing line.
# A plain NAME starts when the plain name before it has ended. NAME: starts at
# once, and NAME:FIRST,SECOND starts as soon as FIRST and SECOND have passed.
# If one of those fails, NAME is not run and counts as failed.
set -u
mkdir -p build/ci

names=()
declare -A after=()
declare -A state=()
previous=""
for entry in "$@"; do
  if [[ "$entry" == *:* ]]; then
    name=${entry%%:*}
    list=${entry#*:}
    after[$name]=${list//,/ }
  else
    name=$entry
    after[$name]=""
    if [ -n "$previous" ]; then
      after[$name]="$previous?"
    fi
    previous=$name
  fi
  names+=("$name")
  state[$name]=waiting
  rm -f "build/ci/$name.status"
done

# a prerequisite written NAME? must only have ended, not passed
ready() {
  local target=$1 need
  for need in ${after[$target]}; do
    case "${state[${need%\?}]:-unknown}" in
      passed) ;;
      failed) [[ "$need" == *\? ]] || { echo blocked; return; } ;;
      unknown) echo blocked; return ;;
      *) echo no; return ;;
    esac
  done
  echo yes
}

start() {
  local target=$1
  echo "=== $target"
  (
    begin=$(date +%s)
    make --no-print-directory "$target" >"build/ci/$target.log" 2>&1
    status=$?
    # times must not run in a pipeline, whose fork would count no children
    times >"build/ci/$target.times"
    cpu=$(awk 'END { for (i = 1; i <= 2; i++) { split($i, part, "m"); total += part[1] * 60 + part[2] }
      printf "%d", total }' "build/ci/$target.times")
    echo "$status $(( $(date +%s) - begin )) $cpu" >"build/ci/$target.status.new"
    mv "build/ci/$target.status.new" "build/ci/$target.status"
  ) &
  state[$target]=running
}

passed=0
failed=0
failures=()

report() {
  local target=$1 status=$2 seconds=$3 cpu=$4
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    state[$target]=passed
    echo "pass $target ($seconds s, cpu $cpu s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    state[$target]=failed
    echo "FAIL $target ($seconds s, cpu $cpu s)"
    tail -n 40 "build/ci/$target.log"
  fi
  grep -h "^SIGNOFF \|FIGURE\|passed\|failed" "build/ci/$target.log" | tail -n 5 || true
}

while :; do
  open=0
  for target in "${names[@]}"; do
    case "${state[$target]}" in
      waiting)
        open=1
        case "$(ready "$target")" in
          yes) start "$target" ;;
          blocked)
            echo "not run: ${after[$target]// /, } did not pass" >"build/ci/$target.log"
            echo "=== $target"
            report "$target" 1 0 0
            ;;
        esac
        ;;
      running)
        open=1
        if [ -f "build/ci/$target.status" ]; then
          read -r status seconds cpu <"build/ci/$target.status"
          report "$target" "$status" "$seconds" "$cpu"
        fi
        ;;
    esac
  done
  [ "$open" -eq 1 ] || break
  sleep 2
done
wait

echo
if [ "$failed" -gt 0 ]; then
  echo "failed targets: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
