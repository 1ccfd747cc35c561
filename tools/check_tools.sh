#!/usr/bin/env bash
# The team tools are installed with the machine and cannot be fetched; stop at once if one is missing.
set -euo pipefail
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
