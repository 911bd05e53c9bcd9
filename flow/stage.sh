#!/usr/bin/env bash
# Flow stage runner keyed on content hashes
set -euo pipefail

stamp=$1
shift
inputs=()
outputs=()
list=none
while [ $# -gt 0 ]; do
  case $1 in
    --in) list=in ;;
    --out) list=out ;;
    --) shift; break ;;
    *)
      if [ $list = in ]; then inputs+=("$1"); else outputs+=("$1"); fi
      ;;
  esac
  shift
done
name=$(basename "$stamp" .stamp)

# Let one make at a time run a stage; a second waits and then finds it done
mkdir -p "$(dirname "$stamp")"
exec 9>"$stamp.lock"
flock 9

# Hash every input's content in the order given, then the command
digest=$(
  for input in "${inputs[@]}"; do
    if [ ! -e "$input" ]; then
      echo "stage $name: missing input $input" >&2
      exit 1
    fi
    echo "$input $(sha256sum < "$input" | cut -d' ' -f1)"
  done
  echo "$*"
)
digest=$(echo "$digest" | sha256sum | cut -d' ' -f1)

current=yes
for output in "${outputs[@]}"; do
  [ -e "$output" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $name: up to date"
  exit 0
fi

echo "stage $name: running"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
"$@"
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    echo "stage $name: $output was not written" >&2
    exit 1
  fi
done
echo "$digest" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
