#!/bin/sh
# Prints one digest of what a sign-off configuration reads: the tracked sources, the level's
# synthesized and routed files and, for a top, its partition's routed files and the
# partition's sign-off report. make signoff runs a configuration again only when this
# digest has changed since its last run. Left out are runs/, where each run writes its
# record, and the layout scripts and the tools' scripts, which reach sign-off only through
# the routed files that the digest covers.
# usage: scripts/signoff_inputs.sh CONFIG   (xsm_part, xsm_part_b, xsm_top, xsm_top_b)
set -eu
config=$1
case $config in
  xsm_part|xsm_part_b) dirs="build/$config/synth build/$config/final" ;;
  xsm_top|xsm_top_b)
    part=xsm_part${config#xsm_top}
    dirs="build/$config/synth build/$config/final build/$part/final build/signoff/$part/report.json" ;;
  *) echo "unknown sign-off configuration: $config" >&2; exit 1 ;;
esac
for dir in $dirs; do
  [ -e "$dir" ] || { echo "missing sign-off input: $dir" >&2; exit 1; }
done
{
  git ls-files -z -- . ':!:runs' ':!:flow/*.tcl' ':!:flow/*.py' ':!:flow/part' ':!:flow/top' \
    ':!:tools/*.tcl' | xargs -0 sha256sum
  find $dirs -type f | LC_ALL=C sort | xargs sha256sum
} | sha256sum | cut -d' ' -f1
