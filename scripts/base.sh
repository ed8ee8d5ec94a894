#!/usr/bin/env bash
# Routed base of a release, rebuilt from its commit into build/base-COMMIT-LEVEL
# usage: scripts/base.sh COMMIT [LEVEL]
#
# A commit that has levels builds the level given, or its own default. One from before levels
# builds its only design, and LEVEL then only names the folder (sse_core unless given). The
# parent's level variables, make flags and thread override are cleared for the inner make, since
# a layout repeats only at its pinned thread count and an older Makefile may not know a variable.
set -euo pipefail
cd "$(dirname "$0")/.."

commit=${1:?usage: $0 COMMIT [LEVEL]}
level=${2:-}
git rev-parse --verify -q "$commit^{commit}" > /dev/null || { echo "make base: $commit is not a commit"; exit 1; }

staging=build/base-$commit.source
rm -rf "$staging"
mkdir -p "$staging"
git archive "$commit" | tar -x -C "$staging"

pass_level=()
known=$(sed -n 's/^LEVELS *:= *//p' "$staging/Makefile")
if [[ -n $known ]]; then
  if [[ -z $level ]]; then
    level=$(sed -n 's/^LEVEL *?= *//p' "$staging/Makefile" | head -n 1)
    [[ -n $level ]] || { echo "make base: $commit names no default level"; exit 1; }
  elif [[ " $known " != *" $level "* ]]; then
    echo "make base: $commit has no level $level; its levels are $known"
    exit 1
  else
    pass_level=(LEVEL="$level")
  fi
else
  level=${level:-sse_core}
fi

dir=build/base-$commit-$level
rm -rf "$dir"
mkdir -p "$dir"
mv "$staging" "$dir/source"
build=$(pwd)/$dir/$level
echo "make base: $commit, level $level${pass_level:+ (passed)}, into $build"

env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u FLOW_THREADS \
  -u LEVEL -u SETUP -u DESIGN_JSON -u BUILD -u FINAL -u SIGNOFF_CONFIG -u SIGNOFF_RUN -u SIGNOFF_NAME \
  make -C "$dir/source" "${pass_level[@]}" BUILD="$build" "$build/10_final.gds"

( cd "$build" && sha256sum 10_final.def 10_final.odb 10_final.v ) | tee "$build/hashes.sha256"
