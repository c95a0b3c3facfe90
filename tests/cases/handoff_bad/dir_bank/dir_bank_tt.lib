/* Fisher-DIR hand-off: Liberty of dir_bank at TT
   Run: handoff-check case, a view cut off below its header
   Commit: none, written by hand as a test input */
