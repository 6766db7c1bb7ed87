/POWER-UP CONTENT/,/^  end$/d
