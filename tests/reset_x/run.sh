#!/bin/sh

cd "$(dirname "$0")/../.." || exit 1

# RESET_X_RTL names another copy of the RTL, such as an ECO's patched one
rtl=${RESET_X_RTL:-rtl}
out=${RESET_X_OUT:-build/reset_x}
mkdir -p "$out"

defines=""
if [ "$1" = "--no-reset" ]; then
  if [ -z "$2" ]; then
    echo "RESET_X FAIL: --no-reset needs a register"
    exit 1
  fi
  register="$2"

  # shorthand for the control register of the register file
  if [ "$register" = "ctrl" ]; then
    instance=$(sed -n 's/^[[:space:]]*bse_regs[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$rtl/coquina_bse.v" | head -n 1)
    if [ -z "$instance" ]; then
      echo "RESET_X FAIL: no bse_regs instance in $rtl/coquina_bse.v"
      exit 1
    fi
    register="$instance.ctrl_q"
  fi
  defines="-DBREAK_PATH=dut.$register"
  echo "no reset on dut.$register"
elif [ -n "$1" ]; then
  echo "RESET_X FAIL: unknown option $1"
  exit 1
fi

# a check that cannot run fails
for file in "$rtl/coquina_bse.v" tests/reset_x/icg_cell_model.v tests/reset_x/reset_x_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "RESET_X FAIL: $file is missing"
    exit 1
  fi
done

# Icarus cannot parse concurrent assertions, so they are removed from a copy
# of the RTL. They drive nothing, and immediate assertions stay.
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
cp "$rtl"/*.v "$out/rtl/"
perl -0pi -e 's/\bassert\s+property\b.*?;//gs' "$out"/rtl/*.v

# the testbench comes first so that its timescale applies to the design
iverilog -g2012 $defines -s reset_x_tb -o "$out/reset_x.vvp" \
  tests/reset_x/reset_x_tb.sv tests/reset_x/icg_cell_model.v "$out"/rtl/*.v macros/*.v \
  > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$out/compile.log"
  echo "RESET_X FAIL: compile"
  exit 1
fi

vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1
cat "$out/sim.log"

# an assertion that fires fails the run too
if grep -q '^ERROR' "$out/sim.log"; then
  echo "RESET_X FAIL: assertion"
  exit 1
fi
if [ "$(grep -c '^RESET_X PASS$' "$out/sim.log")" -eq 1 ] && ! grep -q 'RESET_X FAIL' "$out/sim.log"; then
  exit 0
fi
if ! grep -q 'RESET_X FAIL' "$out/sim.log"; then
  echo "RESET_X FAIL: simulation ended without a verdict"
fi
exit 1
