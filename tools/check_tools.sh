#!/usr/bin/env bash
# Every tool is looked for, so one run names all that are missing.
set -u

missing=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad sta; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; missing=1; }
done

# The GDS merge needs KLayout's Python module.
test -x "${PYTHON_EXE:-}" || { echo "missing tool: PYTHON_EXE with the klayout module"; missing=1; }

exit $missing
