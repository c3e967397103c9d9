# -----------------------------------------------------------------------------
# pipeline.replay_always.sed : every miss replays as if a fill had overtaken it
# -----------------------------------------------------------------------------
# expect: holder's step retires within the hold limit
s/^  if changed then$/  if true then/
