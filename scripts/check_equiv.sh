#!/usr/bin/env bash
# ============================================================================
# check_equiv.sh : sequential equivalence of RTL modules against a revision
# ============================================================================

set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)

REVISION=ffc396c
CHECKED=(llr_grant_credits llr_replay_buffer)
OLD_FILE=
WORK=
MAX_STEPS=6
TIME_LIMIT=3600
MODULES=()

# other sources of each module
declare -A SOURCES=(
  [llr_grant_credits]="rtl/llr_grant_arbiter.sv"
  [llr_replay_buffer]="rtl/llr_ram_replay.sv tb/macros/fakeram7_256x256.sv"
)

# Macros are read as black boxes and cut out of both sides. Their inputs
# become compared outputs and their outputs become shared inputs. The proof
# then needs no memory contents and still sees each read and write.
declare -A MACROS=(
  [llr_replay_buffer]="fakeram7_256x256"
)

usage() {
  cat <<EOF
usage: scripts/check_equiv.sh [--rev REV | --old-file FILE] [--work DIR]
                              [--max-steps N] [--time-limit SECONDS] [MODULE ...]

Without a module name, each of ${CHECKED[*]}
is checked against REV (default ffc396c). With --old-file, the module is
taken from the file unless named.
EOF
}

fail() {
  echo "check_equiv: $*" >&2
  exit 2
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

while [[ $# -gt 0 ]]; do
  case $1 in
    --rev)        REVISION=${2:?}; shift 2 ;;
    --old-file)   OLD_FILE=${2:?}; shift 2 ;;
    --work)       WORK=${2:?}; shift 2 ;;
    --max-steps)  MAX_STEPS=${2:?}; shift 2 ;;
    --time-limit) TIME_LIMIT=${2:?}; shift 2 ;;
    -h|--help)    usage; exit 0 ;;
    -*)           usage >&2; exit 2 ;;
    *)            MODULES+=("$1"); shift ;;
  esac
done

# tools
for tool in yosys timeout git awk python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# old side and modules
if [[ -n $OLD_FILE ]]; then
  [[ -f $OLD_FILE ]] || fail "no file $OLD_FILE"
  OLD_FILE=$(cd "$(dirname "$OLD_FILE")" && pwd)/$(basename "$OLD_FILE")
  if [[ ${#MODULES[@]} -eq 0 ]]; then
    MODULES=($(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z_0-9]*\).*/\1/p' "$OLD_FILE"))
  fi
  [[ ${#MODULES[@]} -eq 1 ]] || fail "$OLD_FILE must hold exactly one module, or name it"
else
  git -C "$ROOT" rev-parse --verify --quiet "$REVISION^{commit}" > /dev/null \
    || fail "unknown revision $REVISION"
  if [[ ${#MODULES[@]} -eq 0 ]]; then
    MODULES=("${CHECKED[@]}")
  fi
fi

for module in "${MODULES[@]}"; do
  [[ -v SOURCES[$module] ]] || fail "no sources listed for module $module"
done

# A temporary folder is removed after a pass and kept after a failure.
if [[ -n $WORK ]]; then
  mkdir -p "$WORK"
  WORK=$(cd "$WORK" && pwd)
  KEEP=1
else
  WORK=$(mktemp -d "${TMPDIR:-/tmp}/check_equiv.XXXXXX")
  KEEP=0
fi

# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------

# One line for each distinct parameter set with which rtl/ instantiates the
# module, as NAME=VALUE pairs, or "default" for an instance without any.
parameter_sets() {
  awk -v name="$1" '
    $1 == name && $2 == "#(" { open = 1; set = ""; next }
    $1 == name               { print "default"; next }
    open && /^[[:space:]]*\)/ { print (set == "" ? "default" : set); open = 0; next }
    open {
      line = $0
      while (match(line, /\.[A-Za-z_][A-Za-z_0-9]*[[:space:]]*\([^)]*\)/)) {
        item = substr(line, RSTART + 1, RLENGTH - 2)
        gsub(/[[:space:]]/, "", item)
        sub(/\(/, "=", item)
        set = set (set == "" ? "" : " ") item
        line = substr(line, RSTART + RLENGTH)
      }
    }' "$ROOT"/rtl/*.sv | sort -u
}

# ----------------------------------------------------------------------------
# Register matching
# ----------------------------------------------------------------------------

# Writes matched.txt with the output ports that are register outputs in
# every bit on both sides, with the same name and width, and new_only.txt
# and old_only.txt with the named registers left over on each side.
registers() {
  python3 - "$@" <<'EOF'
import json
import sys
from pathlib import Path

sides, old, new, folder = sys.argv[1:]
modules = json.loads(Path(sides).read_text())["modules"]


def outputs(module):
    bits = set()
    for cell in module["cells"].values():
        if cell["type"].startswith("$") and "dff" in cell["type"].lower():
            bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    ports = {name: port["bits"] for name, port in module["ports"].items()
             if port["direction"] == "output" and set(port["bits"]) <= bits}
    return bits, ports


def left_over(module, bits, matched):
    taken = {bit for name in matched for bit in module["ports"][name]["bits"]}
    return sorted(name for name, net in module["netnames"].items()
                  if not net.get("hide_name") and net["bits"]
                  and set(net["bits"]) <= bits - taken)


old_bits, old_ports = outputs(modules[old])
new_bits, new_ports = outputs(modules[new])
matched = sorted(name for name in old_ports
                 if name in new_ports and len(new_ports[name]) == len(old_ports[name]))

Path(folder, "matched.txt").write_text("".join(f"{name}\n" for name in matched))
for side, module, bits in (("old_only", modules[old], old_bits), ("new_only", modules[new], new_bits)):
    names = left_over(module, bits, matched)
    Path(folder, f"{side}.txt").write_text("".join(f"{name}\n" for name in names))
EOF
}

# ----------------------------------------------------------------------------
# Proof of one module at one parameter set
# ----------------------------------------------------------------------------

prove() {
  local module=$1 parameters=$2 folder=$3
  local old=${module}_old
  local overrides=() pair source macro

  mkdir -p "$folder"

  # parameter overrides
  if [[ $parameters != default ]]; then
    for pair in $parameters; do
      [[ $pair =~ ^[A-Za-z_][A-Za-z_0-9]*=[0-9]+$ ]] \
        || fail "$module: parameter $pair is not a plain number"
      overrides+=(-G "$pair")
    done
  fi

  # old side, renamed so that both tops elaborate together
  if [[ -n $OLD_FILE ]]; then
    cp "$OLD_FILE" "$folder/old.sv"
  else
    git -C "$ROOT" show "$REVISION:rtl/$module.sv" > "$folder/old.sv" \
      || fail "rtl/$module.sv is not in $REVISION"
  fi
  sed -i "s/^\([[:space:]]*module[[:space:]]\+\)$module\b/\1$old/" "$folder/old.sv"
  [[ $(grep -c "^[[:space:]]*module[[:space:]]\+$old\b" "$folder/old.sv") -eq 1 ]] \
    || fail "module $module not found in the old source"
  [[ -f $ROOT/rtl/$module.sv ]] || fail "no rtl/$module.sv"

  # Submodules exist once, so the old side is elaborated with the current
  # copies. They must not differ from the revision.
  local files=("$folder/old.sv" "$ROOT/rtl/$module.sv")
  for source in ${SOURCES[$module]}; do
    [[ -f $ROOT/$source ]] || fail "no $source"
    if [[ -z $OLD_FILE ]] && ! git -C "$ROOT" show "$REVISION:$source" | cmp -s - "$ROOT/$source"; then
      fail "$source differs between $REVISION and the work tree"
    fi
    files+=("$ROOT/$source")
  done

  # macros cut out of both sides
  local blackboxes=() evert=
  for macro in ${MACROS[$module]:-}; do
    blackboxes+=(--blackboxed-module "$macro")
    evert+=" $old/t:$macro $module/t:$macro"
  done

  # miter
  # Nets are split by driver before expose, which would otherwise take a net
  # of which only some bits are register outputs. opt_merge folds the new
  # read selects of one lane into one cell and cuts the replay buffer's SAT
  # problem from 1.6 to 0.11 million variables.
  {
    echo "read_slang --no-implicit-memories ${blackboxes[*]} ${overrides[*]} --top $old --top $module ${files[*]}"
    echo "proc"
    echo "chformal -remove"
    echo "opt_clean"
    echo "opt_merge"
    if [[ -n $evert ]]; then
      echo "expose -evert$evert"
    fi
    echo "splitnets -driver"
    echo "expose -shared -dff $old $module"
    echo "write_json $folder/sides.json"
    echo "miter -equiv -flatten -make_outputs $old $module miter"
    echo "hierarchy -top miter"
    echo "write_rtlil $folder/miter.il"
  } > "$folder/build.ys"

  if ! timeout "$TIME_LIMIT" yosys -q -l "$folder/build.log" "$folder/build.ys" > /dev/null 2>&1; then
    echo "$module $parameters: TOOL ERROR while building the miter, see $folder/build.log"
    failures=$((failures + 1))
    return
  fi

  # induction from matched registers
  # A register of one side only starts free, and the ports are therefore
  # compared from the second cycle on (-seq 1).
  registers "$folder/sides.json" "$old" "$module" "$folder"
  local constraints=() register
  while read -r register; do
    constraints+=(-set-at 1 "gold_$register" "gate_$register")
  done < "$folder/matched.txt"

  {
    echo "read_rtlil $folder/miter.il"
    printf 'sat -tempinduct -seq 1 -prove trigger 0 -maxsteps %s -verify -show-ports' "$MAX_STEPS"
    printf ' %s' "${constraints[@]}"
    echo " miter"
  } > "$folder/prove.ys"

  local start=$SECONDS status=0
  timeout "$TIME_LIMIT" yosys -l "$folder/prove.log" "$folder/prove.ys" > /dev/null 2>&1 || status=$?
  local seconds=$((SECONDS - start))

  # result
  local list
  for list in matched new_only old_only; do
    printf '%s %s: %-9s %s\n' "$module" "$parameters" "$list" \
      "$(sed 's/\[[0-9:]*\]$//' "$folder/$list.txt" | sort -u | paste -sd ' ' | sed 's/^$/none/')"
  done

  if [[ $status -eq 0 ]] && grep -q "Induction step proven: SUCCESS" "$folder/prove.log"; then
    local length
    length=$(sed -n 's/^\[induction step \([0-9]*\)\].*/\1/p' "$folder/prove.log" | tail -n 1)
    echo "$module $parameters: PROVED, induction length $length, ${seconds} s"
    return
  fi

  if grep -q "model found for base case: FAIL" "$folder/prove.log"; then
    echo "$module $parameters: FAILED, counterexample in the base case, ${seconds} s"
    sed -n '/model found for base case/,/^End of script/p' "$folder/prove.log" \
      | grep -E '^ +[0-9]+ +\\(in_|trigger|gold_|gate_)' \
      | awk '{ bits = $NF; if (length(bits) > 40) bits = "..." substr(bits, length(bits) - 39)
               printf "  step %-3s %-32s %s\n", $1, substr($2, 2), bits }'
  elif grep -q "Reached maximum number of time steps" "$folder/prove.log"; then
    echo "$module $parameters: UNPROVEN, no induction within $MAX_STEPS steps, ${seconds} s"
  elif [[ $status -eq 124 ]]; then
    echo "$module $parameters: TIMED OUT after $TIME_LIMIT s"
  else
    echo "$module $parameters: TOOL ERROR (exit $status)"
    grep -m 5 "ERROR" "$folder/prove.log" || true
  fi
  echo "$module $parameters: log in $folder/prove.log"
  failures=$((failures + 1))
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failures=0
proofs=0
for module in "${MODULES[@]}"; do
  mapfile -t sets < <(parameter_sets "$module")
  [[ ${#sets[@]} -gt 0 ]] || fail "no instance of $module in rtl/"
  for parameters in "${sets[@]}"; do
    folder=$WORK/$module
    [[ $parameters != default ]] && folder+=_${parameters// /_}
    prove "$module" "$parameters" "$folder"
    proofs=$((proofs + 1))
  done
done

if [[ $failures -gt 0 ]]; then
  echo "check_equiv: $failures of $proofs proofs failed, files in $WORK"
  exit 1
fi
if [[ $KEEP -eq 0 ]]; then
  rm -rf "$WORK"
fi
echo "check_equiv: all $proofs proofs passed"
