#!/usr/bin/env bash
# ==========================================================================
# doc_images.sh  Small copies of the flow's layout pictures
# ==========================================================================
set -euo pipefail

# Usage: scripts/doc_images.sh REPORTS_DIR STAGE (for example 3_place)
reports=$1
stage=$2
command -v magick > /dev/null || { echo "doc_images: ImageMagick (magick) is not installed" >&2; exit 1; }

mkdir -p doc/images
# The stage's picture must exist; a congestion picture is taken when the
# stage writes one (the finished block has none)
[ -f "$reports/$stage.png" ] || { echo "doc_images: $reports/$stage.png not found" >&2; exit 1; }
for picture in "$stage" "${stage}_congestion"; do
    source_png=$reports/$picture.png
    [ -f "$source_png" ] || continue
    magick "$source_png" -resize 900x -strip -colors 64 "doc/images/$picture.png"
done
ls -l doc/images
