#!/usr/bin/env bash
# Equivalence of the release RTL with the previous release
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/equivalence_release.sh [--reference REV] [--candidate DIR] [--work DIR] [--wall SECONDS]"
usage="$usage [--names FILE] [--fault] [--patch FILE] [--hold-min-charge VALUE]"
reference=v1.1
candidate=.
work=build/equivalence_release
wall=1200
names=
fault=0
patch_file=
hold=
while [ $# -gt 0 ]; do
  case $1 in
    --reference|--candidate|--work|--wall|--names|--patch|--hold-min-charge)
      if [ $# -lt 2 ]; then
        echo "release-eq: $1 needs a value"
        exit 2
      fi
      case $1 in
        --reference) reference=$2 ;;
        --candidate) candidate=$2 ;;
        --work) work=$2 ;;
        --wall) wall=$2 ;;
        --names) names=$2 ;;
        --patch) patch_file=$2 ;;
        --hold-min-charge) hold=$2 ;;
      esac
      shift 2
      ;;
    --fault)
      fault=1
      shift
      ;;
    -h|--help)
      echo "$usage"
      exit 0
      ;;
    *)
      echo "release-eq: unknown argument $1"
      echo "$usage"
      exit 2
      ;;
  esac
done
if ! [[ $wall =~ ^[0-9]+$ ]] || [ "$wall" -eq 0 ]; then
  echo "release-eq: --wall takes a number of seconds, not '$wall'"
  exit 2
fi
if [ -n "$hold" ] && { ! [[ $hold =~ ^[0-9]+$ ]] || [ "$hold" -gt 4095 ]; }; then
  echo "release-eq: --hold-min-charge takes a 12-bit value, not '$hold'"
  exit 2
fi
cpus=${EQUIV_CPUS:-9-11}
threads=${EQUIV_THREADS:-3}

# Check the tools and inputs
for tool in git tar taskset patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "release-eq: $tool not found"
    exit 2
  fi
done
if [ ! -f "$candidate/rtl/files.f" ]; then
  echo "release-eq: $candidate/rtl/files.f is missing"
  exit 2
fi
if [ -n "$patch_file" ] && [ ! -f "$patch_file" ]; then
  echo "release-eq: the patch $patch_file is missing"
  exit 2
fi
if [ -n "$names" ] && [ ! -f "$names" ]; then
  echo "release-eq: the names file $names is missing"
  exit 2
fi
if ! commit=$(git rev-parse --verify --quiet "$reference^{commit}"); then
  echo "release-eq: the reference $reference names no commit of this repository"
  exit 2
fi

# Unpack the reference RTL into the work folder
mkdir -p "$work"
rm -rf "$work/patched" "$work/held"
rm -rf "$work/golden"
mkdir -p "$work/golden"
if ! git archive "$commit" rtl | tar -x -C "$work/golden"; then
  echo "release-eq: could not unpack rtl/ of $reference"
  exit 2
fi
echo "release-eq: golden RTL from $reference (${commit:0:12}), $(grep -c . "$work/golden/rtl/files.f") lines in its file list"

# Apply the change to a copy of the candidate
# The patch may also touch the model, the unit tests and design.json, so these are copied with the RTL.
if [ -n "$patch_file" ]; then
  mkdir -p "$work/patched/tests"
  cp -r "$candidate/rtl" "$work/patched/"
  for part in model design.json; do
    [ -e "$candidate/$part" ] && cp -r "$candidate/$part" "$work/patched/"
  done
  [ -d "$candidate/tests/unit" ] && cp -r "$candidate/tests/unit" "$work/patched/tests/"
  if ! patch -p1 --batch --forward --no-backup-if-mismatch -d "$work/patched" < "$patch_file" \
      > "$work/patch.log" 2>&1; then
    sed 's/^/    /' "$work/patch.log"
    echo "release-eq: the patch $patch_file does not apply to $candidate"
    exit 2
  fi
  echo "release-eq: $patch_file applied to a copy in $work/patched:"
  sed 's/^/    /' "$work/patch.log"
  candidate=$work/patched
fi

# Hold MIN_CHARGE in a copy of the candidate
# The proof can hold an input but no register, so the copy loses the register-6 write in clu_config and the
# load of start-record bits 38:27 in clu_filter. Both registers then keep their reset value, which the copy
# sets to the value held, and the proof starts from a reset on rst_n, since only the reset gives them it.
if [ -n "$hold" ]; then
  mkdir -p "$work/held"
  cp -r "$candidate/rtl" "$work/held/"
  sed -i '/^ *REG_MIN_CHARGE: *cfg_min_charge <= cfg_data;/d' "$work/held/rtl/clu_config.sv"
  sed -i '/^ *min_charge <= cq_data\[38:27\];/d' "$work/held/rtl/clu_filter.sv"
  sed -i -E "s/(parameter logic \[11:0\] MIN_CHARGE_RESET = )12'd[0-9]+;/\112'd$hold;/" "$work/held/rtl/clu_pkg.sv"
  for file in clu_config.sv clu_filter.sv; do
    if [ "$(diff "$candidate/rtl/$file" "$work/held/rtl/$file" | grep -c '^<')" -ne 1 ]; then
      echo "release-eq: found no MIN_CHARGE load to remove in $candidate/rtl/$file"
      exit 2
    fi
  done
  if ! grep -q "MIN_CHARGE_RESET = 12'd$hold;" "$work/held/rtl/clu_pkg.sv"; then
    echo "release-eq: found no MIN_CHARGE_RESET in $candidate/rtl/clu_pkg.sv"
    exit 2
  fi
  echo "release-eq: MIN_CHARGE held at $hold in $work/held/rtl:"
  for file in clu_pkg.sv clu_config.sv clu_filter.sv; do
    diff "$candidate/rtl/$file" "$work/held/rtl/$file" | sed "s/^/    $file /"
  done
  candidate=$work/held
fi
echo "release-eq: candidate RTL from $candidate/rtl/files.f, $(grep -c . "$candidate/rtl/files.f") lines"
echo "release-eq: clock gate instances in the candidate RTL:" \
  "$(cat "$candidate"/rtl/*.sv | grep -c -E '^\s*clu_clock_gate\b')" \
  "(golden: $(cat "$work"/golden/rtl/*.sv | grep -c -E '^\s*clu_clock_gate\b'), as written, before generate loops)"

# Shut the BIST clock gate in a copy of the candidate, to see the proof fail
# The BIST registers then never leave their power-up state, which its status outputs show.
if [ $fault -eq 1 ]; then
  rm -rf "$work/fault"
  mkdir -p "$work/fault"
  cp -r "$candidate/rtl" "$work/fault/"
  sed -i "/clu_clock_gate u_clock_gate (/,/);/ s/\.enable([^)]*)/.enable(1'b0)/" "$work/fault/rtl/clu_bist.sv"
  if cmp -s "$candidate/rtl/clu_bist.sv" "$work/fault/rtl/clu_bist.sv"; then
    echo "release-eq: found no clock gate enable to shut in $candidate/rtl/clu_bist.sv"
    exit 2
  fi
  echo "release-eq: BIST clock gate shut in $work/fault/rtl/clu_bist.sv:"
  diff "$candidate/rtl/clu_bist.sv" "$work/fault/rtl/clu_bist.sv" | sed 's/^/    /'
  candidate=$work/fault
fi

# Prove on the pinned CPUs
start=$(date +%s)
GOLDEN_ROOT=$(realpath "$work/golden") CANDIDATE_ROOT=$(realpath "$candidate") TOP=pamir_clu \
  SDC=constraints/pamir_clu.sdc EQUIV_DIR=$work/proof THREADS=$threads EQUIV_WALL_S=$wall \
  RELEASE_NAMES=${names:+$(realpath "$names")} RELEASE_RESET=${hold:+rst_n=0} \
  taskset -c "$cpus" bash tools/equivalence_release.sh
status=$?
echo "release-eq: took $(( $(date +%s) - start )) s"
case $status in
  0)
    echo "release-eq: pass"
    exit 0
    ;;
  1)
    echo "release-eq: FAIL, the candidate RTL is not equivalent to $reference"
    exit 1
    ;;
  *)
    echo "release-eq: FAIL, no proof (exit $status), which never counts as a pass"
    exit 2
    ;;
esac
