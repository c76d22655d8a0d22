#!/bin/bash
# sources of a later level: the base's rtl, model, tb and tests with the level's patches applied in
# order, the final revision's (eco/final-*.patch) and then, for ECO 1, eco/eco1-*.patch, or for the
# base with ECO 1 eco/base-eco1-*.patch alone, and for the base with ECOs 1 and 2 those and then
# eco/base-eco2-*.patch, and for the base with ECOs 1 to 4 those, eco/base-eco3-*.patch, ECO 4
# (eco/base-eco4-{rtl,model,bench}.patch) and ECO 4's window shift held in track
# (eco/base-eco4-shift-*.patch), or for the final revision with ECOs 1 and 4 the final revision with
# ECO 1's, then eco/eco4-{rtl,model,bench}.patch and eco/eco4-shift-*.patch; base_eco4_start and
# final_eco4_start stop before the shift patches, for the layouts that those two levels change in place;
# files whose content is unchanged keep their dates, so nothing downstream reruns for them
set -euo pipefail
dest=$1
level=${2:-final}
case $level in
  final) patches=(eco/final-*.patch) ;;
  eco1) patches=(eco/final-*.patch eco/eco1-*.patch) ;;
  base_eco1) patches=(eco/base-eco1-*.patch) ;;
  base_eco2) patches=(eco/base-eco1-*.patch eco/base-eco2-*.patch) ;;
  base_eco4) patches=(eco/base-eco1-*.patch eco/base-eco2-*.patch eco/base-eco3-*.patch eco/base-eco4-{rtl,model,bench}.patch
                     eco/base-eco4-shift-{rtl,model,bench}.patch) ;;
  base_eco4_start) patches=(eco/base-eco1-*.patch eco/base-eco2-*.patch eco/base-eco3-*.patch eco/base-eco4-{rtl,model,bench}.patch) ;;
  final_eco4_start) patches=(eco/final-*.patch eco/eco1-*.patch eco/eco4-{rtl,model,bench}.patch) ;;
  final_eco4) patches=(eco/final-*.patch eco/eco1-*.patch eco/eco4-{rtl,model,bench}.patch eco/eco4-shift-{rtl,model,bench}.patch) ;;
  *) echo "unknown level $level" >&2; exit 1 ;;
esac
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp -r rtl model tb tests "$work"/
for patch_file in "${patches[@]}"; do
  [ -s "$patch_file" ] || { echo "missing or empty patch $patch_file" >&2; exit 1; }
  patch -d "$work" -p1 -s --no-backup-if-mismatch --forward < "$patch_file"
done

mkdir -p "$dest"
changes=$(rsync -rc --delete --itemize-changes --exclude .applied "$work"/ "$dest"/)
if [ -n "$changes" ] || [ ! -f "$dest/.applied" ]; then
  sha1sum "${patches[@]}" > "$dest/.applied"
fi
