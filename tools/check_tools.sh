#!/usr/bin/env bash
# the team's tools and the sign-off command must be on PATH; they come with the machine
status=0
for tool in gatesyn laypnr poppy eqcheck openroad signoff; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
