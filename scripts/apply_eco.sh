#!/bin/bash
# final revision sources: the base's rtl, model, tb and tests with eco/*.patch applied in name order;
# files whose content is unchanged keep their dates, so nothing downstream reruns for them
set -euo pipefail
dest=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp -r rtl model tb tests "$work"/
for patch_file in eco/*.patch; do
  [ -s "$patch_file" ] || continue
  patch -d "$work" -p1 -s --no-backup-if-mismatch --forward < "$patch_file"
done

mkdir -p "$dest"
changes=$(rsync -rc --delete --itemize-changes --exclude .applied "$work"/ "$dest"/)
if [ -n "$changes" ] || [ ! -f "$dest/.applied" ]; then
  sha1sum eco/*.patch > "$dest/.applied"
fi
