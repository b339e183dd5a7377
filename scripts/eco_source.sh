#!/bin/bash
# Patched copy of the design for a functional ECO, its model checked and its cases regenerated
# Usage: eco_source.sh PATCH BUILD (the copy goes to BUILD/src, its design description to BUILD/design.json)
set -euo pipefail

patch_file=$(realpath "$1")
build=$2
source=$build/src

rm -rf "$source"
mkdir -p "$source/tests/cases"
cp -r rtl model tb design.json "$source/"
cp tests/cases/README.rst "$source/tests/cases/"
(cd "$source" && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < "$patch_file")

# The model is checked before its cases are written
python3 "$source/model/check_model.py"
python3 "$source/model/make_cases.py" --clusters "${CLUSTERS:?CLUSTERS is not set}" --out "$source/tests/cases"
python3 scripts/eco_design.py "$source/design.json" "$build/design.json" --prefix "$source"
touch "$build/source.stamp"
