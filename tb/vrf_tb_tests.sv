    // workload: sustained compresses and reads, and the dense compress figure (R6 at depth 8)
    task automatic test_workload();
      int tag;
      longint start;
      longint finish;
      longint elements;
      int tags[6];
      int interval;
      reset_all();
      fill(0, 7);

      // dense compress, no reads
      tag = push_compress(5'd8, 16, 100, 0, MARK_DENSE);
      wait_idle();
      if (dense_cycles < 0) begin
        model.fail("dense compress gave no done");
      end else begin
        $display("FIGURE dense_compress_cycles %0d", dense_cycles);
        if (dense_cycles > DENSE_COMPRESS_LIMIT) begin
          model.fail($sformatf("dense compress took %0d cycles, limit %0d", dense_cycles, DENSE_COMPRESS_LIMIT));
        end
      end

      // a stream of dense compresses gives a done every 32 cycles
      for (int i = 0; i < 6; i++) begin
        tags[i] = push_compress(5'(9 + i), 16, 100);
      end
      wait_idle();
      interval = (command_done_edge_of_tag[tags[5]] - command_done_edge_of_tag[tags[1]] + 3) / 4;
      $display("FIGURE dense_stream_cycles_per_done %0d", interval);
      if (interval > 32) begin
        model.fail($sformatf("a stream of dense compresses gave a done every %0d cycles, specified 32", interval));
      end

      // steady mix
      start = edge_count;
      elements = model.elements_counter;
      done_ready_mode = 2;
      done_ready_percent = 85;
      for (int i = 0; i < 36; i++) begin
        void'(push_compress(5'($urandom_range(31, 8)), $urandom_range(16, 4), (i % 3 == 0) ? 100 : -1));
      end
      for (int i = 0; i < 160; i++) begin
        void'(push_read(5'($urandom_range(31)), 4'($urandom_range(15)), 1'b0, start + 4 * i + $urandom_range(3)));
      end
      $display("FIGURE workload_start_ns %0d", longint'(edge_count * period_ns));
      wait_idle(20000);
      finish = edge_count;
      $display("FIGURE workload_end_ns %0d", longint'(edge_count * period_ns));
      $display("FIGURE workload_cycles %0d", finish - start);
      $display("workload: %0d elements written in %0d cycles", model.elements_counter - elements, finish - start);
      done_ready_mode = 1;
      read_back(8, 31);
    endtask

    // latency: one-beat compresses and reads, each alone
    task automatic test_latency();
      logic [15:0] masks[6] = '{16'h0001, 16'h8000, 16'hFFFF, 16'h00F0, 16'h1248, 16'h0000};
      int beat_delay;
      int tag;
      reset_all();
      fill(0, 1);

      // write path without contention, command before or with the beat
      for (int i = 0; i < 6; i++) begin
        for (int delay_index = 0; delay_index < 3; delay_index++) begin
          beat_delay = delay_index == 0 ? 0 : (delay_index == 1 ? 1 : 4);
          void'(push_command(5'(2 + i), 5'd1, edge_count + 2, MARK_WRITE_LATENCY));
          push_beat(5'(2 + i), masks[i], random_data(), edge_count + 2 + beat_delay);
          wait_idle();
          wait_cycles(4);
        end
      end

      // reads alone, to filled, just written and never written registers
      for (int i = 0; i < 12; i++) begin
        tag = push_read(5'($urandom_range(7)), 4'($urandom_range(15)), 1'b0, 0, READ_LATENCY_LIMIT, 1'b1);
        wait_read(tag);
        wait_cycles(3);
      end
      tag = push_compress(5'd9, 1, 100);
      wait_idle();
      tag = push_read(5'd9, 4'd0, 1'b0, 0, READ_LATENCY_LIMIT, 1'b1);
      wait_read(tag);
      tag = push_read(5'd1, 4'd3, 1'b1, 0, READ_LATENCY_LIMIT, 1'b1);
      wait_read(tag);
      wait_idle();

      if (timed_writes == 0 || timed_reads == 0) begin
        model.fail("latency run measured nothing");
      end
      $display("FIGURE write_latency_cycles %0d", worst_write_latency);
      $display("FIGURE read_latency_cycles %0d", worst_read_latency);
      if (worst_write_latency > WRITE_LATENCY_LIMIT) begin
        model.fail($sformatf("write latency %0d cycles, limit %0d", worst_write_latency, WRITE_LATENCY_LIMIT));
      end
    endtask

    // R7 clk-domain reset alone in mid-traffic with every valid held high
    task automatic test_reset_clk();
      logic [31:0] data;
      logic [1:0] response;
      longint release_edge;
      reset_all();
      fill(0, 3);
      axi_write_checked(ADDR_READ_PRIO, 32'h0000_0801);
      axi_write_checked(ADDR_CTRL, 32'h0000_0007);

      for (int i = 0; i < 40; i++) begin
        void'(push_compress(5'(8 + i % 8), $urandom_range(6, 2), -1));
      end
      for (int i = 0; i < 200; i++) begin
        void'(push_read(5'($urandom_range(15)), 4'($urandom_range(15))));
      end
      done_ready_mode = 1;
      wait_cycles(37);

      assert_resets(1'b1, 1'b0);
      wait_cycles(3);
      axi_read(ADDR_READ_PRIO, data, response);
      if (data[15:0] !== 16'h0801 || response !== RESP_OKAY) begin
        model.fail($sformatf("READ_PRIO during clk-domain reset: expected 00000801, seen %08h response %0d", data, response));
      end
      wait_cycles(9 - 3);
      release_resets(1'b1, 1'b0);
      release_edge = edge_count;

      // every valid is still high, so each port transfers as soon as it may
      wait_cycles(12);
      $display("after clk-domain reset released after edge %0d: first beat at edge %0d, command at %0d, read at %0d",
               release_edge, first_beat_after_reset, first_command_after_reset, first_read_after_reset);
      if (first_beat_after_reset < 0 || first_beat_after_reset > release_edge + 6) begin
        model.fail($sformatf("no beat accepted within 6 edges of clk-domain reset release (first at %0d)", first_beat_after_reset));
      end
      if (first_command_after_reset < 0 || first_command_after_reset > release_edge + 6) begin
        model.fail($sformatf("no command accepted within 6 edges of clk-domain reset release (first at %0d)", first_command_after_reset));
      end
      if (first_read_after_reset < 0 || first_read_after_reset > release_edge + 6) begin
        model.fail($sformatf("no read accepted within 6 edges of clk-domain reset release (first at %0d)", first_read_after_reset));
      end
      if ((first_beat_after_reset >= 0 && first_beat_after_reset < release_edge + 4)
          || (first_command_after_reset >= 0 && first_command_after_reset < release_edge + 4)
          || (first_read_after_reset >= 0 && first_read_after_reset < release_edge + 4)) begin
        model.fail("transfer before the second edge after synchroniser release");
      end

      wait_cycles(30);
      settle();

      // registers written before the reset keep their contents
      read_back(0, 3);
      read_back(8, 15);
      axi_check_all();
    endtask

    // clk-domain reset at the SRAM write edge
    // a dense one-beat compress taken at edge 0 on an idle unit is read by every bank at
    // edge 6 and written at edge 7. a pin change after edge a reaches the bank groups'
    // reset register at a + 3, and no SRAM access takes place from edge a + 4 on, so the
    // elements are lost for a of 2 and 3 and written for a of 4.
    task automatic test_write_reset();
      logic [511:0] old_data;
      logic [511:0] new_data;
      logic [511:0] expected;
      longint start;
      int tag;
      reset_all();
      fill(5, 5);
      for (int offset = 2; offset <= 4; offset++) begin
        for (int s = 0; s < LANES; s++) begin
          old_data[32*s +: 32] = model.written.value[5][s];
        end
        new_data = random_data();
        start = edge_count + 2;
        tag = push_command(5'd5, 5'd1, start);
        push_beat(5'd5, 16'hFFFF, new_data, start);
        while (edge_count < start + offset) begin
          next_cycle();
        end
        if (!command_accept_edge_of_tag.exists(tag) || command_accept_edge_of_tag[tag] != start
            || beat_edges.size() == 0 || beat_edges[$] != start) begin
          fatal($sformatf("write reset, pin change after edge %0d: command and beat not both taken at edge 0", offset));
        end
        assert_resets(1'b1, 1'b0);
        wait_cycles(6);
        release_resets(1'b1, 1'b0);
        wait_cycles(8);

        // the model takes old or new for a write cut by a reset, and here only one is right
        expected = offset < 4 ? old_data : new_data;
        for (int s = 0; s < LANES; s++) begin
          model.written.write(5, s, expected[32*s +: 32]);
          model.paired.write(5, s, expected[32*s +: 32]);
        end
        tag = push_read(5'd5, 4'd0);
        wait_read(tag);
        for (int s = 0; s < LANES; s++) begin
          if (read_data_of_tag[tag][32*s +: 32] !== expected[32*s +: 32]) begin
            model.fail($sformatf("write reset, pin change after edge %0d: bank %0d holds %08h, expected the %s value %08h",
                                 offset, s, read_data_of_tag[tag][32*s +: 32], offset < 4 ? "old" : "new",
                                 expected[32*s +: 32]));
          end
        end
      end
      read_back(5, 5);
    endtask

    // R7 aclk-domain reset alone in mid-traffic; compresses keep running
    task automatic test_reset_axi();
      axi_item_t item;
      longint release_edge;
      int post_write;
      int post_read_ctrl;
      int post_read_prio;
      reset_all();
      fill(0, 1);
      axi_write_checked(ADDR_READ_PRIO, 32'h0000_2001);
      axi_write_checked(ADDR_CTRL, 32'h0000_0007);

      for (int i = 0; i < 24; i++) begin
        void'(push_compress(5'(2 + i % 8), $urandom_range(8, 2), -1));
      end
      for (int i = 0; i < 60; i++) begin
        void'(push_read(5'($urandom_range(1)), 4'($urandom_range(15)), 1'b0, edge_count + 3 * i));
      end
      done_ready_mode = 2;
      done_ready_percent = 70;

      // a write and a read stream, so that every AXI4-Lite valid is high at reset
      for (int i = 0; i < 12; i++) begin
        item.address = ADDR_READ_PRIO;
        item.data = 32'h0000_3001 + (i << 8);
        item.strobe = 4'hF;
        item.id = next_axi_id++;
        item.not_before = 0;
        aw_queue.push_back(item);
        w_queue.push_back(item);
        item.address = (i % 2 == 0) ? ADDR_CTRL : ADDR_BEATS;
        item.id = next_axi_id++;
        ar_queue.push_back(item);
      end
      wait_cycles(21);

      assert_resets(1'b0, 1'b1);
      wait_cycles(7);
      while (!axi_reset_acted) begin
        next_cycle();
      end

      // requeue a fresh access on each channel while the domain is in reset
      while (aw_queue.size() > 0) begin
        void'(aw_queue.pop_back());
      end
      while (w_queue.size() > 0) begin
        void'(w_queue.pop_back());
      end
      while (ar_queue.size() > 0) begin
        void'(ar_queue.pop_back());
      end
      aw_shown = 1'b0;
      w_shown = 1'b0;
      ar_shown = 1'b0;
      item.address = ADDR_READ_PRIO;
      item.data = READ_PRIO_RESET;
      item.strobe = 4'hF;
      item.not_before = 0;
      item.id = next_axi_id++;
      post_write = item.id;
      aw_queue.push_back(item);
      w_queue.push_back(item);
      item.address = ADDR_CTRL;
      item.id = next_axi_id++;
      post_read_ctrl = item.id;
      ar_queue.push_back(item);
      item.address = ADDR_READ_PRIO;
      item.id = next_axi_id++;
      post_read_prio = item.id;
      ar_queue.push_back(item);
      wait_cycles(12 - 7);
      release_resets(1'b0, 1'b1);
      release_edge = edge_count;

      wait_cycles(40);
      $display("after aclk-domain reset released after edge %0d: first aw at edge %0d, w at %0d, ar at %0d",
               release_edge, first_aw_after_reset, first_w_after_reset, first_ar_after_reset);
      if (first_aw_after_reset < 0 || first_aw_after_reset > next_axi_edge(release_edge) + 8) begin
        model.fail($sformatf("no AXI4-Lite write address accepted within 4 aclk edges of release (first at %0d)", first_aw_after_reset));
      end
      if (first_ar_after_reset < 0 || first_ar_after_reset > next_axi_edge(release_edge) + 8) begin
        model.fail($sformatf("no AXI4-Lite read address accepted within 4 aclk edges of release (first at %0d)", first_ar_after_reset));
      end
      if (!b_resp_of.exists(post_write) || b_resp_of[post_write] !== RESP_OKAY) begin
        model.fail("first AXI4-Lite write after aclk-domain reset not answered with OKAY");
      end
      if (!r_data_of.exists(post_read_ctrl) || r_data_of[post_read_ctrl][2:0] !== CTRL_RESET[2:0]) begin
        model.fail($sformatf("CTRL after aclk-domain reset: expected %08h, seen %08h", CTRL_RESET,
                             r_data_of.exists(post_read_ctrl) ? r_data_of[post_read_ctrl] : 32'hx));
      end
      if (!r_data_of.exists(post_read_prio) || (r_data_of[post_read_prio] & READ_PRIO_FIELDS) !== READ_PRIO_RESET) begin
        model.fail($sformatf("READ_PRIO after aclk-domain reset: expected %08h, seen %08h", READ_PRIO_RESET,
                             r_data_of.exists(post_read_prio) ? r_data_of[post_read_prio] : 32'hx));
      end

      // the clk domain went on undisturbed
      done_ready_mode = 1;
      wait_idle(6000);
      read_back(2, 9);
      axi_check_all();
    endtask

    // R4 reads at every phase of a bank's read-modify-write
    task automatic test_read_phases();
      logic [15:0] masks[3] = '{16'h0001, 16'h0020, 16'hFFFF};
      longint start;
      int tag;
      reset_all();
      fill(1, 3);
      for (int m = 0; m < 3; m++) begin
        for (int same = 0; same < 2; same++) begin
          for (int offset = 0; offset <= 12; offset++) begin
            start = edge_count + 2;
            void'(push_command(5'd1, 5'd1, start));
            push_beat(5'd1, masks[m], random_data(), start);
            tag = push_read(same ? 5'd1 : 5'(2 + offset % 2), 4'd0, 1'b0, start + offset);
            wait_idle();
            if (read_accept_edge_of_tag[tag] != start + offset) begin
              $display("note: read meant for edge %0d accepted at edge %0d, so that phase went untested", start + offset, read_accept_edge_of_tag[tag]);
            end
          end
        end
      end

      // 17 elements put elements 0 and 16 into one row of bank 0, and a read of
      // another register meets every edge of the second element's RMW
      for (int offset = 0; offset <= 16; offset++) begin
        start = edge_count + 2;
        void'(push_command(5'd1, 5'd2, start));
        push_beat(5'd1, 16'hFFFF, random_data(), start);
        push_beat(5'd1, 16'h0001, random_data(), start);
        tag = push_read(5'd2, 4'd0, 1'b0, start + offset);
        wait_idle();
        tag = push_read(5'd1, 4'd0);
        tag = push_read(5'd1, 4'd1);
        wait_idle();
      end

      // R5 read before the command, then the same register
      for (int offset = 0; offset <= 4; offset++) begin
        start = edge_count + 2;
        void'(push_read(5'd1, 4'd0, 1'b0, start));
        void'(push_command(5'd1, 5'd1, start + offset));
        push_beat(5'd1, 16'hFFFF, random_data(), start);
        wait_idle();
      end
      read_back(1, 3);
    endtask

    // R3 R6 back-to-back compresses, same and different registers, dense and sparse
    task automatic test_back_to_back();
      reset_all();
      fill(1, 4);
      for (int pass = 0; pass < 2; pass++) begin
        done_ready_mode = pass == 0 ? 1 : 2;
        done_ready_percent = 40;
        void'(push_compress(5'd1, 16, 100));
        void'(push_compress(5'd2, 16, 100));
        void'(push_compress(5'd2, 8, 50));
        void'(push_compress(5'd1, 16, 100));
        void'(push_compress(5'd3, 16, 25));
        void'(push_compress(5'd3, 4, -1));
        void'(push_compress(5'd4, 16, 100));
        void'(push_compress(5'd1, 3, 70));
        void'(push_compress(5'd4, 12, 90));
        void'(push_compress(5'd5, 1, 100));
        void'(push_compress(5'd6, 16, 100));
        void'(push_compress(5'd6, 16, 100));
        wait_idle();
        read_back(1, 6);
      end
      done_ready_mode = 1;
    endtask

    // R1 R2 sparse and empty masks, spaced single elements, uneven credits
    task automatic test_sparse();
      longint start;
      logic [31:0] replays;
      reset_all();
      fill(0, 3);

      // R1 spaced one-element compresses, each meeting an empty bank 0 queue
      start = edge_count + 2;
      for (int i = 0; i < 48; i++) begin
        void'(push_command(5'(4 + i % 4), 5'd1, start + 12 * i));
        push_beat(5'(4 + i % 4), single_lane(), random_data(), start + 12 * i);
      end
      wait_idle();

      // R1 one element per beat, so every bank takes 48 spaced elements
      for (int i = 0; i < 48; i++) begin
        void'(push_command(5'(8 + i % 4), 5'd16));
        for (int b = 0; b < 16; b++) begin
          push_beat(5'(8 + i % 4), single_lane(), random_data());
        end
      end
      wait_idle(8000);
      read_back(4, 11);

      // R2 uneven credits: the commands are taken first, since a read keeps
      // commands out until it issues, then a read stream holds the banks
      // while sparse beats queue behind it
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) begin
          axi_write_checked(ADDR_READ_PRIO, 32'h0000_0C01);
          wait_cycles(ENABLE_SETTLE_CYCLES);
        end
        start = edge_count + 2;
        for (int i = 0; i < 4; i++) begin
          void'(push_command(5'(12 + i), 5'd16, start));
        end
        for (int i = 0; i < 100; i++) begin
          void'(push_read(5'($urandom_range(3)), 4'($urandom_range(15)), 1'b0, start + 6 + i));
        end
        for (int i = 0; i < 4; i++) begin
          for (int b = 0; b < 16; b++) begin
            case ($urandom_range(4))
              0: push_beat(5'(12 + i), 16'h0000, random_data(), start + 10);
              1: push_beat(5'(12 + i), single_lane(), random_data(), start + 10);
              2: push_beat(5'(12 + i), 16'hFFFF, random_data(), start + 10);
              default: push_beat(5'(12 + i), random_mask($urandom_range(100)), random_data(), start + 10);
            endcase
          end
        end
        wait_idle(8000);
        read_back(12, 15);
      end
      axi_write_checked(ADDR_READ_PRIO, READ_PRIO_RESET);

      // empty compresses among others
      void'(push_compress(5'd16, 3, 0));
      void'(push_compress(5'd17, 2, 100));
      void'(push_compress(5'd16, 1, 0));
      wait_idle();
      read_replays(replays);
      $display("sparse: REPLAYS reads %0d", replays);
      axi_check_all();
    endtask

    // R8 done_ready held low while reads of completed registers return
    task automatic test_done_backpressure();
      int tags[5];
      int tag;
      reset_all();
      fill(1, 5);
      for (int pass = 0; pass < 2; pass++) begin
        done_ready_mode = 0;
        tags[0] = push_compress(5'd1, 2, 100);
        tags[1] = push_compress(5'd2, 1, 60);
        tags[2] = push_compress(5'd3, 16, 100);
        tags[3] = push_compress(5'd4, 3, -1);
        tags[4] = push_compress(5'd5, 1, 100);
        wait_cycles(120);
        if (command_accept_edge_of_tag.exists(tags[4])) begin
          model.fail("fifth command accepted while four were outstanding");
        end
        if (model.outstanding() != 4) begin
          model.fail($sformatf("expected 4 commands outstanding with dones held, model has %0d", model.outstanding()));
        end
        axi_check(ADDR_STATUS);
        for (int r = 2; r <= 4; r++) begin
          for (int b = 0; b < 3; b++) begin
            tag = push_read(5'(r), 4'(b * 5), 1'b0, 0, READ_LATENCY_LIMIT);
            wait_read(tag);
          end
        end
        done_ready_mode = pass == 0 ? 1 : 2;
        done_ready_percent = 30;
        wait_idle();
        for (int i = 1; i < 5; i++) begin
          if (command_done_edge_of_tag[tags[i]] < command_done_edge_of_tag[tags[i - 1]]) begin
            model.fail("dones out of command order");
          end
        end
        done_ready_mode = 1;
      end
      read_back(1, 5);
    endtask

    // misuse of the ingress, command and AXI4-Lite ports
    task automatic test_misuse();
      logic [31:0] previous;
      logic [31:0] data;
      logic [1:0] response;
      logic [11:0] unmapped[9] = '{12'h00C, 12'h00E, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
      logic [11:0] read_only[7] = '{ADDR_STATUS, ADDR_BEATS, ADDR_ELEMENTS, ADDR_DONES, ADDR_READS, ADDR_REPLAYS, ADDR_MISMATCH};
      reset_all();
      axi_backpressure = 1'b1;
      fill(1, 8);

      // beats without a command: two are held, the third waits
      for (int i = 0; i < 3; i++) begin
        push_beat(5'd1, random_mask(60), random_data());
      end
      wait_cycles(30);
      if (model.held_beat_count() != 2 || beat_queue.size() != 1) begin
        model.fail($sformatf("beats without a command: expected 2 held and 1 waiting, seen %0d held and %0d waiting",
                             model.held_beat_count(), beat_queue.size()));
      end
      axi_check(ADDR_STATUS);
      void'(push_command(5'd1, 5'd3));
      wait_idle();

      // more beats than commanded: the extra beat belongs to the next command
      void'(push_command(5'd2, 5'd2));
      for (int i = 0; i < 3; i++) begin
        push_beat(5'd2, random_mask(80), random_data());
      end
      wait_cycles(25);
      void'(push_command(5'd3, 5'd1));
      wait_idle();

      // fewer beats than commanded: the compress takes the next beats accepted
      void'(push_command(5'd3, 5'd3));
      push_beat(5'd3, 16'hFFFF, random_data());
      push_beat(5'd3, 16'h00FF, random_data());
      wait_cycles(25);
      void'(push_command(5'd4, 5'd2));
      for (int i = 0; i < 3; i++) begin
        push_beat(5'd4, random_mask(50), random_data());
      end
      wait_idle();

      // in_reg differs from cmd_reg
      void'(push_command(5'd5, 5'd2));
      push_beat(5'd9, 16'hFFFF, random_data());
      push_beat(5'd5, 16'hF0F0, random_data());
      wait_idle();

      // cmd_beats of 0 among others, and alone
      void'(push_compress(5'd1, 1, 100));
      void'(push_command(5'd6, 5'd0));
      void'(push_compress(5'd2, 2, 50));
      void'(push_command(5'd6, 5'd0));
      wait_idle();
      void'(push_command(5'd7, 5'd0));
      wait_idle();

      // cmd_beats above 16: elements past 255 wrap in order
      void'(push_compress(5'd7, 17, 100));
      void'(push_compress(5'd8, 31, -1));
      void'(push_compress(5'd6, 20, 100));
      wait_idle(6000);
      read_back(1, 9);

      // AXI4-Lite unmapped and read-only addresses
      foreach (unmapped[i]) begin
        axi_check(unmapped[i]);
        axi_write_checked(unmapped[i], 32'hFFFF_FFFF);
      end
      foreach (read_only[i]) begin
        axi_read(read_only[i], previous, response);
        axi_write_checked(read_only[i], 32'h5A5A_5A5A, 4'hF, i % 3 - 1);
        axi_read(read_only[i], data, response);
        if (data !== previous) begin
          model.fail($sformatf("write to read-only %03h changed it from %08h to %08h", read_only[i], previous, data));
        end
      end
      axi_check_all();

      // bits outside the fields are not stored and read as 0
      axi_write_checked(ADDR_CTRL, 32'hFFFF_FFFF);
      axi_check(ADDR_CTRL);
      axi_write_checked(ADDR_READ_PRIO, 32'hFFFF_FFFE);
      axi_check(ADDR_READ_PRIO);
      axi_write_checked(ADDR_READ_PRIO, READ_PRIO_RESET);
      axi_check(ADDR_READ_PRIO);
      axi_backpressure = 1'b0;
    endtask

    // R9 every AXI4-Lite register and counter, enables and read priority
    task automatic test_counters();
      logic [31:0] replays;
      logic [31:0] replays_after;
      int tag;
      int latency;
      longint start;
      reset_all();
      axi_backpressure = 1'b1;
      axi_check_all();
      read_replays(replays);
      if (replays !== 0) begin
        model.fail($sformatf("REPLAYS after reset: expected 0, seen %0d", replays));
      end

      // a dense compress, then back-to-back dones
      void'(push_compress(5'd1, 16, 100));
      wait_idle();
      axi_check_all();
      done_ready_mode = 0;
      for (int i = 0; i < 4; i++) begin
        void'(push_compress(5'(2 + i), 1, -1));
      end
      wait_cycles(40);
      axi_check(ADDR_STATUS);
      done_ready_mode = 1;
      wait_idle();
      axi_check_all();
      for (int i = 0; i < 5; i++) begin
        void'(push_read(5'(1 + i), 4'(i)));
      end
      wait_idle();
      axi_check_all();

      // a one-beat compress alone replays nothing
      read_replays(replays);
      void'(push_compress(5'd6, 1, 100));
      wait_idle();
      read_replays(replays_after);
      if (replays_after !== replays) begin
        model.fail($sformatf("REPLAYS changed from %0d to %0d over a lone one-beat compress", replays, replays_after));
      end

      // a read waiting on a compress short of beats
      void'(push_command(5'd7, 5'd2));
      push_beat(5'd7, 16'hFFFF, random_data());
      wait_cycles(6);
      tag = push_read(5'd7, 4'd0);
      wait_cycles(12);
      axi_check(ADDR_STATUS);
      push_beat(5'd7, 16'hFFFF, random_data());
      wait_idle();

      // write strobes, address bits [1:0] and the order of address and data
      axi_write_checked(ADDR_CTRL, 32'h0000_0000, 4'h0);
      axi_write_checked(ADDR_READ_PRIO, 32'h0000_3001, 4'h1, 2);
      axi_check(ADDR_READ_PRIO);
      axi_write_checked(ADDR_READ_PRIO + 12'h2, 32'h0000_2000, 4'h2, -2);
      axi_check(ADDR_READ_PRIO + 12'h1);
      axi_write_checked(ADDR_READ_PRIO, READ_PRIO_RESET, 4'hF, 1);
      axi_check(ADDR_READ_PRIO);

      // a read and a write of one register offered together
      for (int skew = 0; skew < 3; skew++) begin
        check_read_beside_write(32'h0000_0400 + (skew << 12) + skew, skew);
      end
      axi_write_checked(ADDR_READ_PRIO, READ_PRIO_RESET);

      // count enable
      set_ctrl(32'h0000_0003);
      model.count_enable = 1'b0;
      void'(push_compress(5'd8, 2, 100));
      void'(push_read(5'd8, 4'd0));
      void'(push_command(5'd9, 5'd1));
      push_beat(5'd10, 16'h0001, random_data());
      wait_idle();
      axi_check_all();
      set_ctrl(32'h0000_0007);
      model.count_enable = 1'b1;
      void'(push_compress(5'd8, 2, 100));
      wait_idle();
      axi_check_all();

      // compress enable: an accepted command still takes its beats, and
      // neither a new command nor a beat beyond those is taken
      tag = push_command(5'd10, 5'd16);
      wait_command_accepted(tag);
      set_ctrl(32'h0000_0006);
      for (int b = 0; b < 18; b++) begin
        push_beat(5'd10, 16'hFFFF, random_data());
      end
      void'(push_command(5'd11, 5'd2));
      wait_cycles(80);
      if (!command_done_edge_of_tag.exists(tag)) begin
        model.fail($sformatf("a compress accepted before compress enable fell did not complete: %0d of its 16 beats taken in 80 cycles",
                             model.commands[model.commands.size() - 1].beats_taken));
      end
      set_ctrl(32'h0000_0007);
      wait_idle();
      foreach (model.commands[c]) begin
        if (model.commands[c].accept_edge == command_accept_edge_of_tag[tag]) begin
          $display("counters: compress with enable at 0: command at edge %0d, beats at edges %0d to %0d, done at edge %0d",
                   model.commands[c].accept_edge, model.commands[c].first_beat_edge, model.commands[c].last_beat_edge,
                   model.commands[c].done_edge);
        end
      end

      // read enable: a waiting read completes, nothing new is taken
      void'(push_command(5'd12, 5'd1));
      wait_cycles(4);
      tag = push_read(5'd12, 4'd0);
      wait_cycles(8);
      set_ctrl(32'h0000_0005);
      push_beat(5'd12, 16'hFFFF, random_data());
      wait_read(tag);
      void'(push_read(5'd1, 4'd1));
      wait_cycles(60);
      set_ctrl(32'h0000_0007);
      wait_idle();

      // read priority: default mode issues at once, write-first holds a read
      for (int mode = 0; mode < 2; mode++) begin
        if (mode == 1) begin
          axi_write_checked(ADDR_READ_PRIO, 32'h0000_1001);
          wait_cycles(ENABLE_SETTLE_CYCLES);
        end
        void'(push_compress(5'd13, 16, 100));
        wait_beats_drained();
        tag = push_read(5'd1, 4'd2);
        wait_read(tag);
        latency = read_edge_of_tag[tag] - read_accept_edge_of_tag[tag];
        $display("counters: read during a dense compress, write-first %0d: %0d cycles", mode, latency);
        if (mode == 0 && latency > READ_LATENCY_LIMIT) begin
          model.fail($sformatf("read in default priority took %0d cycles while writes were pending", latency));
        end
        if (mode == 1 && (latency <= READ_LATENCY_LIMIT || latency > 16 + READ_LATENCY_LIMIT + 4)) begin
          model.fail($sformatf("read in write-first mode with limit 16 took %0d cycles, expected a hold of at most the limit", latency));
        end
        wait_idle();
      end
      axi_write_checked(ADDR_READ_PRIO, READ_PRIO_RESET);

      // replays: reads hold every bank while two dense compresses arrive
      read_replays(replays);
      start = edge_count + 2;
      void'(push_command(5'd14, 5'd16, start));
      void'(push_command(5'd15, 5'd16, start));
      for (int i = 0; i < 90; i++) begin
        void'(push_read(5'd1, 4'($urandom_range(15)), 1'b0, start + 4 + i));
      end
      for (int b = 0; b < 32; b++) begin
        push_beat(b < 16 ? 5'd14 : 5'd15, 16'hFFFF, random_data(), start + 8);
      end
      wait_idle();
      read_replays(replays_after);
      $display("counters: REPLAYS %0d before, %0d after reads held the banks", replays, replays_after);
      if (replays_after == replays) begin
        model.fail("REPLAYS did not count while reads held every bank");
      end
      axi_check_all();
      axi_backpressure = 1'b0;
    endtask

    // a read taken no later than the write it meets returns the old value
    task automatic check_read_beside_write(logic [31:0] value, int delay);
      axi_item_t item;
      int write_id;
      int read_id;
      longint start;
      logic [31:0] old_value;
      longint write_edge;
      old_value = model.read_prio;
      item.address = ADDR_READ_PRIO;
      item.data = value;
      item.strobe = 4'hF;
      item.not_before = edge_count + 1;
      item.id = next_axi_id++;
      write_id = item.id;
      aw_queue.push_back(item);
      w_queue.push_back(item);
      item.id = next_axi_id++;
      item.not_before = edge_count + 1 + 2 * delay;
      read_id = item.id;
      ar_queue.push_back(item);
      start = edge_count;
      while (!b_resp_of.exists(write_id) || !r_resp_of.exists(read_id)) begin
        next_cycle();
        if (edge_count - start > 400) begin
          fatal("hang: AXI4-Lite read beside a write has no response");
        end
      end
      void'(model.axi_write(ADDR_READ_PRIO, value, 4'hF));
      write_edge = aw_edge_of[write_id] > w_edge_of[write_id] ? aw_edge_of[write_id] : w_edge_of[write_id];
      $display("counters: READ_PRIO write taken at edge %0d, read at edge %0d, read returned %08h",
               write_edge, ar_edge_of[read_id], r_data_of[read_id]);
      if (ar_edge_of[read_id] <= write_edge && (r_data_of[read_id] & READ_PRIO_FIELDS) !== old_value) begin
        model.fail($sformatf("READ_PRIO read at edge %0d beside a write at edge %0d: expected the old %08h, seen %08h",
                             ar_edge_of[read_id], write_edge, old_value, r_data_of[read_id]));
      end
      if ((r_data_of[read_id] & READ_PRIO_FIELDS) !== old_value && (r_data_of[read_id] & READ_PRIO_FIELDS) !== (value & READ_PRIO_FIELDS)) begin
        model.fail($sformatf("READ_PRIO read beside a write returned %08h, neither old nor new", r_data_of[read_id]));
      end
    endtask

    // R5 source reads fetch the compress source through the read port
    task automatic test_source_reads();
      int tags[16];
      int ordinary;
      logic [15:0] mask;
      reset_all();
      fill(3, 7);

      // source v3, destination v4, an ordinary read of v4 waiting meanwhile
      void'(push_command(5'd4, 5'd16));
      wait_cycles(3);
      ordinary = push_read(5'd4, 4'd0);
      wait_cycles(3);
      void'(push_command(5'd5, 5'd1));
      for (int k = 0; k < 16; k++) begin
        tags[k] = push_read(5'd3, 4'(k), 1'b1);
      end
      for (int k = 0; k < 16; k++) begin
        wait_read(tags[k]);
        push_beat(5'd4, random_mask(70), read_data_of_tag[tags[k]]);
      end
      push_beat(5'd5, 16'h0003, random_data());
      wait_idle();

      // in place: v6 is both source and destination
      void'(push_command(5'd6, 5'd16));
      wait_cycles(2);
      ordinary = push_read(5'd6, 4'd15);
      for (int k = 0; k < 16; k++) begin
        tags[k] = push_read(5'd6, 4'(k), 1'b1);
        wait_read(tags[k]);
        mask = random_mask(50);
        push_beat(5'd6, mask, read_data_of_tag[tags[k]]);
        wait_beats_drained();
      end
      wait_idle();

      // a source read after the last beat of a compress sees it
      void'(push_compress(5'd7, 16, 100));
      wait_beats_drained();
      void'(push_read(5'd7, 4'd15, 1'b1));
      void'(push_read(5'd7, 4'd3, 1'b1));
      wait_idle();
      read_back(4, 7);
      test_source_order();
    endtask

    // R5 R8 twelve one-element compresses to bank 0, a dense one, a waiting read
    task automatic test_overlap();
      int tags[13];
      int read_tag;
      longint first_beat;
      reset_all();
      fill(12, 13);
      for (int pass = 0; pass < 2; pass++) begin
        first_beat = edge_count + 2;
        for (int i = 0; i < 12; i++) begin
          tags[i] = push_command(5'(1 + i), 5'd1, first_beat);
          push_beat(5'(1 + i), single_lane(), random_data(), first_beat);
        end
        tags[12] = push_command(5'd13, 5'd16, first_beat);
        for (int b = 0; b < 16; b++) begin
          push_beat(5'd13, 16'hFFFF, random_data(), first_beat);
        end
        wait_command_accepted(tags[11]);
        read_tag = push_read(5'd12, 4'd0);
        if (pass == 1) begin
          void'(push_read(5'd13, 4'd7));
        end
        wait_idle();
        for (int i = 1; i < 12; i++) begin
          if (command_done_edge_of_tag[tags[i]] < first_beat + 2 * i + 3) begin
            model.fail($sformatf("done of v%0d at edge %0d, before bank 0 could have written %0d elements",
                                 1 + i, command_done_edge_of_tag[tags[i]], i + 1));
          end
        end
        read_back(1, 13);
      end

      // R7 a done seen just before a clk-domain reset: its element must be in the SRAM
      first_beat = edge_count + 2;
      for (int i = 0; i < 12; i++) begin
        tags[i] = push_command(5'(1 + i), 5'd1, first_beat);
        push_beat(5'(1 + i), 16'h0001 << i, random_data(), first_beat);
      end
      while (!command_done_edge_of_tag.exists(tags[5])) begin
        next_cycle();
        if (edge_count - first_beat > HANG_CYCLES) begin
          fatal("hang: no done for v6");
        end
      end
      assert_resets(1'b1, 1'b0);
      wait_cycles(6);
      release_resets(1'b1, 1'b0);
      wait_cycles(6);
      settle();
      read_back(1, 12);
    endtask

    // scripted cases from tests/cases
    task automatic run_case(string path);
      int file;
      int steps;
      string line;
      string lines[$];
      int loop_start[$];
      int loop_left[$];
      string op;
      int a;
      int b;
      int c;
      int index;
      longint script_edge;
      file = $fopen(path, "r");
      if (file == 0) begin
        model.fail($sformatf("cannot open case %s", path));
        return;
      end
      while ($fgets(line, file) > 0) begin
        lines.push_back(line);
      end
      $fclose(file);
      $display("case %s", path);
      reset_all();
      script_edge = edge_count + 2;
      index = 0;
      steps = 0;
      while (index < lines.size()) begin
        line = lines[index];
        index++;
        op = "";
        a = 0;
        b = 0;
        c = 0;
        // the field count is not used, since Verilator returns -1 when a line
        // has fewer fields than the format
        void'($sscanf(line, "%s %h %h %h", op, a, b, c));
        if (op.len() == 0 || op[0] == "#") begin
          continue;
        end
        steps++;
        if (script_edge < edge_count + 1) begin
          script_edge = edge_count + 1;
        end
        case (op)
          "repeat": begin
            loop_start.push_back(index);
            loop_left.push_back(a);
          end
          "end": begin
            if (loop_left.size() == 0) begin
              model.fail($sformatf("case %s: end without repeat", path));
            end else if (loop_left[$] > 1) begin
              loop_left[$] = loop_left[$] - 1;
              index = loop_start[$];
            end else begin
              void'(loop_left.pop_back());
              void'(loop_start.pop_back());
            end
          end
          "fill": fill(a, b);
          "wait": begin
            script_edge += a;
            while (edge_count + 1 < script_edge) begin
              next_cycle();
            end
          end
          "cmd": void'(push_command(5'(a), 5'(b), script_edge));
          "beat": push_beat(5'(a), 16'(b), random_data(), script_edge);
          "dense": begin
            void'(push_command(5'(a), 5'(b), script_edge));
            for (int i = 0; i < b; i++) begin
              push_beat(5'(a), 16'hFFFF, random_data(), script_edge);
            end
          end
          "read": void'(push_read(5'(a), 4'(b), 1'b0, script_edge));
          "source": void'(push_read(5'(a), 4'(b), 1'b1, script_edge));
          "done_ready": done_ready_mode = a;
          "prio": axi_write_checked(ADDR_READ_PRIO, a);
          "ctrl": set_ctrl(a);
          "idle": wait_idle(8000);
          "check": read_back(a, b > a ? b : a);
          "counters": axi_check_all();
          default: model.fail($sformatf("case %s: unknown step '%s'", path, op));
        endcase
      end
      done_ready_mode = 1;
      wait_idle(8000);
      if (steps == 0) begin
        model.fail($sformatf("case %s has no steps", path));
      end
    endtask

    task automatic test_cases();
      int list;
      string line;
      string name;
      string only;
      int count;
      if (!$value$plusargs("case=%s", only)) begin
        only = "";
      end
      list = $fopen("tests/cases/index.txt", "r");
      if (list == 0) begin
        model.fail("cannot open tests/cases/index.txt");
        return;
      end
      count = 0;
      while ($fgets(line, list) > 0) begin
        name = "";
        if ($sscanf(line, "%s", name) != 1 || name.len() == 0 || name[0] == "#") begin
          continue;
        end
        if (only.len() != 0 && only != name) begin
          continue;
        end
        run_case({"tests/cases/", name});
        count++;
      end
      $fclose(list);
      if (count == 0) begin
        model.fail("no case was run");
      end
    endtask

    // index of the model's command accepted at an edge
    function automatic int command_at(longint accept_edge);
      foreach (model.commands[c]) begin
        if (model.commands[c].accept_edge == accept_edge) begin
          return c;
        end
      end
      return -1;
    endfunction

    // beats accepted on consecutive edges from the first accepted at or after an edge
    function automatic int consecutive_beats(longint from_edge, output longint first_edge);
      int count;
      count = 0;
      first_edge = -1;
      foreach (beat_edges[i]) begin
        if (beat_edges[i] < from_edge) begin
          continue;
        end
        if (first_edge < 0) begin
          first_edge = beat_edges[i];
        end
        if (beat_edges[i] != first_edge + count) begin
          break;
        end
        count++;
      end
      return count;
    endfunction

    // credits: dense beats fill every bank queue up to its credit count
    task automatic test_credits();
      longint start;
      longint first_edge;
      int seen;
      int expected;
      reset_all();

      // On an idle unit beat j is accepted at edge j and granted at edge j + 4, and
      // every bank reads its first row at edge 6 and then starts an RMW every second
      // edge. A credit is counted two edges after its read edge, from edge 8 on, so
      // the counters first stand at 0 after edge 2 * WRITE_QUEUE_DEPTH - 1 and edge
      // 2 * WRITE_QUEUE_DEPTH is the first without a grant. The held rank register
      // reaches in_ready through the registered readies of the compress input buffer
      // and the skid buffer, so in_ready is low for edge 2 * WRITE_QUEUE_DEPTH + 2.
      // The passes start after 0 to 31 idle cycles, so that the stream meets the
      // credit logic in as many idle states.
      expected = 2 * vrf_pkg::WRITE_QUEUE_DEPTH + 2;
      for (int pass = 0; pass < 32; pass++) begin
        wait_cycles(pass);
        start = edge_count + 2;
        for (int i = 0; i < 4; i++) begin
          void'(push_command(5'(4 + i), 5'd16, start));
        end
        for (int b = 0; b < 64; b++) begin
          push_beat(5'(4 + b / 16), 16'hFFFF, random_data(), start + 1);
        end
        wait_idle();
        seen = consecutive_beats(start, first_edge);
        if (seen != expected) begin
          model.fail($sformatf("dense stream at depth %0d: %0d beats taken before in_ready fell, expected %0d",
                               vrf_pkg::WRITE_QUEUE_DEPTH, seen, expected));
        end
        if (pass % 8 == 7) begin
          read_back(4, 7);
        end
      end

      // One bank a credit short of the others. A two-beat compress into v3 sends
      // elements 0 to b - 1 well ahead and element b alone at edge 0, and the dense
      // stream follows from edge 1. Bank b is then granted at every edge from 4 and
      // reads at every second edge from 6, as every bank does in the dense stream,
      // while the other banks are granted from edge 5 and read from 7. After edge
      // 2 * WRITE_QUEUE_DEPTH - 1 bank b alone stands at 0 and every other counter at
      // 1, so the beat that then needs bank b is held and in_ready falls after the
      // same count as in the dense stream. One credit too many in bank b, or a last
      // credit that is not seen as the last, takes exactly one beat more.
      for (int bank = 0; bank < 16; bank++) begin
        start = edge_count + 2;
        void'(push_command(5'd3, 5'd2, start));
        for (int i = 0; i < 4; i++) begin
          void'(push_command(5'(4 + i), 5'd16, start));
        end
        push_beat(5'd3, 16'((32'h1 << bank) - 1), random_data(), start + 1);
        push_beat(5'd3, single_lane(), random_data(), start + 12);
        for (int b = 0; b < 64; b++) begin
          push_beat(5'(4 + b / 16), 16'hFFFF, random_data(), start + 12);
        end
        wait_idle();
        seen = consecutive_beats(start + 12, first_edge);
        if (seen != expected) begin
          model.fail($sformatf("bank %0d a credit short at depth %0d: %0d beats taken before in_ready fell, expected %0d",
                               bank, vrf_pkg::WRITE_QUEUE_DEPTH, seen, expected));
        end
        if (bank % 4 == 3) begin
          read_back(3, 7);
        end
      end

      check_credits_after_reset();
    endtask

    // A clk-domain reset meets the dense stream when every counter is near 0 and
    // every queue nearly full. The same stream then offered from the edge of the
    // release must be taken as on an idle unit, so every counter is back at the
    // depth and its last-credit state is cleared.
    task automatic check_credits_after_reset();
      longint start;
      longint release_edge;
      longint first_edge;
      int seen;
      int expected;
      expected = 2 * vrf_pkg::WRITE_QUEUE_DEPTH + 2;
      start = edge_count + 2;
      for (int i = 0; i < 4; i++) begin
        void'(push_command(5'(4 + i), 5'd16, start));
      end
      for (int b = 0; b < 64; b++) begin
        push_beat(5'(4 + b / 16), 16'hFFFF, random_data(), start + 1);
      end
      wait_cycles(2 * vrf_pkg::WRITE_QUEUE_DEPTH + 6);
      assert_resets(1'b1, 1'b0);
      while (!clk_reset_acted) begin
        next_cycle();
      end

      // what the drivers still offer is dropped while the domain is in reset
      next_cycle();
      beat_queue.delete();
      command_queue.delete();
      read_queue.delete();
      beat_shown = 1'b0;
      command_shown = 1'b0;
      read_shown = 1'b0;
      wait_cycles(4);
      release_resets(1'b1, 1'b0);
      release_edge = edge_count;

      for (int i = 0; i < 4; i++) begin
        void'(push_command(5'(4 + i), 5'd16));
      end
      for (int b = 0; b < 64; b++) begin
        push_beat(5'(4 + b / 16), 16'hFFFF, random_data());
      end
      wait_idle();
      seen = consecutive_beats(release_edge, first_edge);
      $display("credits: after a clk-domain reset released after edge %0d, %0d beats from edge %0d", release_edge, seen, first_edge);
      if (first_edge < 0 || first_edge > release_edge + 6) begin
        model.fail($sformatf("no beat accepted within 6 edges of clk-domain reset release (first at %0d)", first_edge));
      end
      if (seen != expected) begin
        model.fail($sformatf("dense stream after a clk-domain reset at depth %0d: %0d beats taken before in_ready fell, expected %0d",
                             vrf_pkg::WRITE_QUEUE_DEPTH, seen, expected));
      end
      read_back(4, 7);
    endtask

    // completion: bank x writes the last element of compress A while bank x + 1
    // writes an element of the next compress B at the same edge
    task automatic test_completion();
      longint start;
      int tag_a;
      int tag_b;
      int a;
      int b;
      longint first_edge;
      logic [15:0] last_mask;
      logic [15:0] next_mask;
      reset_all();
      fill(0, 4);

      // With the commands ahead of the beats, beats at edges 0, 1 and 2 and nothing
      // else in flight, bank x reads element x at edge 6 and element 16 + x, which
      // arrives at edge 6, at edge 8 after its write at 7, so A is written at edge 9
      // and its done follows two edges later, at 11 (the write count registers first,
      // which gives the interface's write latency of 9). Bank x + 1 reads B's element
      // at 8 and writes it at 9. Banks 0 to x write B's elements at edge 11, so B's
      // done follows at 13.
      // The second pass sends A's second beat and B's beat one edge later, which
      // moves their arrival but not a single write or done.
      for (int pass = 0; pass < 2; pass++) begin
        for (int x = 0; x < 16; x++) begin
          last_mask = 16'((32'h2 << x) - 1);
          next_mask = x >= 14 ? 16'hFFFF : 16'((32'h4 << x) - 1);
          start = edge_count + 2;
          tag_a = push_command(5'(8 + pass), 5'd2, start);
          tag_b = push_command(5'(9 - pass), 5'd1, start);
          push_beat(5'(8 + pass), 16'hFFFF, random_data(), start + 2);
          push_beat(5'(8 + pass), last_mask, random_data(), start + 2 + 2 * pass);
          push_beat(5'(9 - pass), next_mask, random_data(), start + 2 + 2 * pass);
          wait_idle();
          a = command_at(command_accept_edge_of_tag[tag_a]);
          b = command_at(command_accept_edge_of_tag[tag_b]);
          first_edge = model.commands[a].first_beat_edge;
          if (model.commands[a].last_beat_edge != first_edge + 1 + pass || model.commands[b].last_beat_edge != first_edge + 2 + pass
              || command_accept_edge_of_tag[tag_b] > first_edge + 2) begin
            $display("note: completion pass %0d bank %0d: beats not on consecutive edges, timing not checked", pass, x);
            continue;
          end
          if (command_done_edge_of_tag[tag_a] != first_edge + 11 || command_done_edge_of_tag[tag_b] != first_edge + 13) begin
            model.fail($sformatf("bank %0d last: done of A at edge %0d and of B at %0d, expected %0d and %0d",
                                 x, command_done_edge_of_tag[tag_a] - first_edge, command_done_edge_of_tag[tag_b] - first_edge,
                                 11, 13));
          end
        end
        read_back(8, 9);
      end
    endtask

    // write-first read priority, with elements waiting throughout and with none
    task automatic test_priority();
      int limits[3] = '{0, 5, 12};
      int tag;
      int latency;
      longint start;
      longint last_beat;
      reset_all();
      fill(0, 1);
      foreach (limits[l]) begin
        axi_write_checked(ADDR_READ_PRIO, (limits[l] << 8) | 1);
        wait_cycles(ENABLE_SETTLE_CYCLES);

        // nothing waits to be written, so a read issues at once
        for (int i = 0; i < 3; i++) begin
          tag = push_read(5'd0, 4'(i));
          wait_read(tag);
          latency = read_edge_of_tag[tag] - read_accept_edge_of_tag[tag];
          if (latency != 5) begin
            model.fail($sformatf("write-first, limit %0d, no element waiting: read took %0d cycles, expected 5", limits[l], latency));
          end
        end

        // two dense compresses keep elements waiting for some 70 cycles, and each
        // read is held for exactly the limit
        void'(push_compress(5'd2, 16, 100));
        void'(push_compress(5'd3, 16, 100));
        wait_cycles(14);
        for (int i = 0; i < 2; i++) begin
          tag = push_read(5'd1, 4'(i));
          wait_read(tag);
          latency = read_edge_of_tag[tag] - read_accept_edge_of_tag[tag];
          if (latency != 5 + limits[l]) begin
            model.fail($sformatf("write-first, limit %0d, elements waiting: read took %0d cycles, expected %0d",
                                 limits[l], latency, 5 + limits[l]));
          end
        end
        wait_idle();
      end

      // Elements waiting in bank 0 alone still hold a read. Four one-element
      // compresses, with their beats on consecutive edges, put four elements into
      // bank 0, which is granted them from the fourth edge after the first beat and
      // writes the last of them ten edges after the last beat. A read taken four
      // edges after the last beat therefore finds elements waiting for the whole
      // limit of 5, however early an element counts as waiting.
      axi_write_checked(ADDR_READ_PRIO, (5 << 8) | 1);
      wait_cycles(ENABLE_SETTLE_CYCLES);
      for (int pass = 0; pass < 2; pass++) begin
        start = edge_count + 2;
        for (int i = 0; i < 4; i++) begin
          void'(push_command(5'(4 + i), 5'd1, start));
          push_beat(5'(4 + i), single_lane(), random_data(), start + 4);
        end
        wait_beats_drained();
        last_beat = beat_edges[$];
        if (beat_edges[$ - 3] != last_beat - 3) begin
          model.fail($sformatf("write-first, bank 0 alone: beats at edges %0d to %0d, expected on consecutive edges",
                               beat_edges[$ - 3], last_beat));
        end
        tag = push_read(5'(pass), 4'(pass), 1'b0, last_beat + 4);
        wait_read(tag);
        latency = read_edge_of_tag[tag] - read_accept_edge_of_tag[tag];
        if (read_accept_edge_of_tag[tag] != last_beat + 4) begin
          model.fail($sformatf("write-first, bank 0 alone: read taken %0d edges after the last beat, expected 4",
                               read_accept_edge_of_tag[tag] - last_beat));
        end else if (latency != 10) begin
          model.fail($sformatf("write-first, limit 5, elements waiting in bank 0 alone: read took %0d cycles, expected 10", latency));
        end
        wait_idle();
      end

      axi_write_checked(ADDR_READ_PRIO, READ_PRIO_RESET);
      wait_cycles(ENABLE_SETTLE_CYCLES);
      read_back(2, 3);
    endtask

    // source reads against filled compresses whose beats are still at ingress,
    // and in-place compresses in every command queue entry
    task automatic test_source_order();
      int tag;
      int source;
      logic [15:0] mask;
      fill(10, 13);

      // both beats accepted before the command, so the compress is filled at its command
      for (int pass = 0; pass < 3; pass++) begin
        push_beat(5'd10, random_mask(80), random_data());
        push_beat(5'd10, random_mask(80), random_data());
        wait_cycles(6);
        if (pass == 0) begin
          tag = push_command(5'd10, 5'd2);
          wait_command_accepted(tag);
        end else begin
          void'(push_command(5'd11, 5'd1));
          tag = push_command(5'd10, 5'(pass));
          wait_command_accepted(tag);
        end
        tag = push_read(5'd10, 4'd0, 1'b1);
        void'(push_read(5'd10, 4'd1, 1'b1));
        wait_read(tag);
        if (pass == 2) begin
          // the second beat went to v11's command, so v10's compress still takes a beat
          push_beat(5'd10, random_mask(80), random_data());
        end
        wait_idle();
      end

      // in place, four times, so that every command queue entry holds one
      for (int i = 0; i < 4; i++) begin
        tag = push_command(5'(10 + i), 5'd4);
        wait_command_accepted(tag);
        for (int k = 0; k < 4; k++) begin
          source = push_read(5'(10 + i), 4'(k), 1'b1);
          wait_read(source);
          mask = random_mask(60);
          push_beat(5'(10 + i), mask, read_data_of_tag[source]);
          wait_beats_drained();
        end
      end
      wait_idle();
      read_back(10, 13);
    endtask

    // reads of a register whose compresses write nothing, or nothing in their
    // first beat, while unrelated compresses are still short of beats or
    // writing, each case with its commands in every command queue entry
    task automatic test_empty_writes();
      int tags[$];
      int tag;
      int reference;
      int beats_before;
      int commands;
      longint start;
      logic [511:0] data;
      string label;
      reset_all();
      commands = 0;
      fill(25, 26);
      fill(15, 15);
      fill(20, 21);
      commands += 5;

      // a command without beats behind one that has none of its beats yet
      for (int entry = 0; entry < MAX_OUTSTANDING; entry++) begin
        push_fillers(commands, entry, 1);
        label = $sformatf("command without beats, entry %0d", entry);
        reference = push_read(5'd26, 4'd12);
        wait_idle();
        start = edge_count + 2;
        tags = {};
        tags.push_back(push_command(5'd10, 5'd2, start));
        tags.push_back(push_command(5'd26, 5'd0, start + 1));
        commands += tags.size();
        tag = push_read(5'd26, 4'd12, 1'b0, start + 5);
        for (int b = 0; b < 2; b++) begin
          push_beat(5'd10, 16'hFFFF, random_data(), start + 200);
        end
        check_prompt_read($sformatf("%s: read of v26 beat 12", label), tag, reference, start);
        wait_idle();
        check_done_order(label, tags, start);
      end

      // a one-beat compress whose beat has no active element, behind a dense one
      for (int entry = 0; entry < MAX_OUTSTANDING; entry++) begin
        push_fillers(commands, entry, 1);
        label = $sformatf("beat without active elements, entry %0d", entry);
        reference = push_read(5'd25, 4'd12);
        wait_idle();
        start = edge_count + 2;
        tags = {};
        tags.push_back(push_compress(5'd11, 16, 100, start));
        tags.push_back(push_command(5'd25, 5'd1, start + 1));
        commands += tags.size();
        push_beat(5'd25, 16'h0000, random_data(), start);
        tag = push_read(5'd25, 4'd12, 1'b0, start + 18);
        check_prompt_read($sformatf("%s: read of v25 beat 12", label), tag, reference, start);
        if (beat_edges[$] >= read_accept_edge_of_tag[tag]) begin
          model.fail($sformatf("%s: beat of v25 accepted at edge %0d, not before the read at edge %0d", label,
                               beat_edges[$] - start, read_accept_edge_of_tag[tag] - start));
        end
        wait_idle();
        check_done_order(label, tags, start);
      end

      // a source read of a register whose compress has no beats, for the
      // compress that is taking beats
      for (int entry = 0; entry < MAX_OUTSTANDING; entry++) begin
        push_fillers(commands, entry, 1);
        label = $sformatf("source read, command without beats, entry %0d", entry);
        reference = push_read(5'd15, 4'd7);
        wait_idle();
        start = edge_count + 2;
        tags = {};
        tags.push_back(push_compress(5'd6, 16, 100, start));
        tags.push_back(push_command(5'd15, 5'd0, start + 1));
        tags.push_back(push_command(5'd30, 5'd1, start + 2));
        commands += tags.size();
        tag = push_read(5'd15, 4'd7, 1'b1, start + 19);
        check_prompt_read($sformatf("%s: read of v15 beat 7", label), tag, reference, start);
        push_beat(5'd30, random_mask(70), read_data_of_tag[tag]);
        wait_idle();
        check_done_order(label, tags, start);
      end

      // a read taken between the beats of a compress whose first beat has no
      // active element waits for the second beat's elements
      for (int entry = 0; entry < MAX_OUTSTANDING; entry++) begin
        push_fillers(commands, entry, 0);
        label = $sformatf("first beat without active elements, entry %0d", entry);
        start = edge_count + 2;
        beats_before = beat_edges.size();
        data = random_data();
        tags = {};
        tags.push_back(push_command(5'd20, 5'd2, start));
        commands += tags.size();
        push_beat(5'd20, 16'h0000, random_data(), start);
        push_beat(5'd20, 16'hFFFF, data, start + 30);
        tag = push_read(5'd20, 4'd0, 1'b0, start + 5);

        // the only ordinary read outstanding, so an ordinary response is its own
        while (!read_edge_of_tag.exists(tag) && !(rd_data_valid && !rd_data_source)) begin
          next_cycle();
          if (edge_count - start > HANG_CYCLES) begin
            fatal($sformatf("hang: %s: read of v20 not answered", label));
          end
        end
        if (beat_edges.size() <= beats_before || beat_edges[beats_before] >= read_accept_edge_of_tag[tag]) begin
          model.fail($sformatf("%s: read of v20 at edge %0d not taken after the first beat", label,
                               read_accept_edge_of_tag[tag] - start));
        end
        if (beat_edges.size() <= beats_before + 1) begin
          model.fail($sformatf("%s: read of v20 beat 0 accepted at edge %0d answered at edge %0d, before the second beat was accepted",
                               label, read_accept_edge_of_tag[tag] - start, edge_count - start));
        end else begin
          wait_read(tag);
          $display("%s: read of v20 beat 0 accepted at edge %0d, second beat at %0d, answered at %0d", label,
                   read_accept_edge_of_tag[tag] - start, beat_edges[beats_before + 1] - start, read_edge_of_tag[tag] - start);
          if (read_data_of_tag[tag] !== data) begin
            model.fail($sformatf("%s: read of v20 beat 0 returned other data than the second beat", label));
          end
        end
        wait_idle();
        check_done_order(label, tags, start);
      end

      // a parked read waits for the compress to its register, not for a later
      // command without beats to that register behind a compress short of beats
      for (int entry = 0; entry < MAX_OUTSTANDING; entry++) begin
        push_fillers(commands, entry, 2);
        label = $sformatf("parked read, entry %0d", entry);
        start = edge_count + 2;
        data = random_data();
        tags = {};
        tags.push_back(push_command(5'd21, 5'd1, start));
        tags.push_back(push_command(5'd22, 5'd2, start));
        tags.push_back(push_command(5'd21, 5'd0, start));
        commands += tags.size();
        wait_command_accepted(tags[2]);
        beats_before = beat_edges.size();
        tag = push_read(5'd21, 4'd0);
        push_beat(5'd21, 16'hFFFF, data, edge_count + 8);
        for (int b = 0; b < 2; b++) begin
          push_beat(5'd22, 16'hFFFF, random_data(), start + 100);
        end
        wait_read(tag);
        $display("%s: read of v21 beat 0 accepted at edge %0d, answered at %0d", label,
                 read_accept_edge_of_tag[tag] - start, read_edge_of_tag[tag] - start);
        if (beat_edges.size() <= beats_before || beat_edges[beats_before] <= read_accept_edge_of_tag[tag]) begin
          model.fail($sformatf("%s: read of v21 at edge %0d not taken before the beat of its compress", label,
                               read_accept_edge_of_tag[tag] - start));
        end
        if (beat_edges.size() > beats_before + 1 && beat_edges[beats_before + 1] <= read_edge_of_tag[tag]) begin
          model.fail($sformatf("%s: read of v21 beat 0 answered at edge %0d, after the compress to v22 took a beat at edge %0d",
                               label, read_edge_of_tag[tag] - start, beat_edges[beats_before + 1] - start));
        end
        if (read_data_of_tag[tag] !== data) begin
          model.fail($sformatf("%s: read of v21 beat 0 returned other data than the beat of its compress", label));
        end
        wait_idle();
        check_done_order(label, tags, start);
      end
      read_back(20, 22);
      read_back(25, 26);
      read_back(30, 30);
    endtask

    // one to four one-beat compresses to v3, so that the command pushed next
    // but offset goes to the given queue entry
    // Entries are taken in acceptance order from reset, and every command that
    // the test pushes is accepted, so the entry follows from the count.
    task automatic push_fillers(inout int commands, input int entry, input int offset);
      int fillers;
      fillers = ((entry - offset - commands) % MAX_OUTSTANDING + MAX_OUTSTANDING) % MAX_OUTSTANDING;
      if (fillers == 0) begin
        fillers = MAX_OUTSTANDING;
      end
      for (int f = 0; f < fillers; f++) begin
        void'(push_compress(5'd3, 1, 100));
      end
      commands += fillers;
      wait_idle();
      if (model.commands.size() != commands) begin
        model.fail($sformatf("entry %0d: %0d commands accepted since reset, %0d pushed", entry,
                             model.commands.size(), commands));
      end
    endtask

    // a read answered 5 cycles after its acceptance with the data that an
    // earlier read of the same beat returned
    task automatic check_prompt_read(string label, int tag, int reference, longint start);
      int latency;
      wait_read(tag);
      if (!read_edge_of_tag.exists(tag)) begin
        model.fail($sformatf("%s: no response", label));
        return;
      end
      latency = read_edge_of_tag[tag] - read_accept_edge_of_tag[tag];
      $display("%s: accepted at edge %0d, answered after %0d cycles", label, read_accept_edge_of_tag[tag] - start, latency);
      if (latency != 5) begin
        model.fail($sformatf("%s accepted at edge %0d took %0d cycles, expected 5", label, read_accept_edge_of_tag[tag] - start, latency));
      end
      if (read_data_of_tag[tag] !== read_data_of_tag[reference]) begin
        model.fail($sformatf("%s returned other data than the same beat read before", label));
      end
    endtask

    // dones given in command order
    function automatic void check_done_order(string label, int tags[$], longint start);
      compress_command command;
      compress_command previous;
      previous = null;
      foreach (tags[i]) begin
        command = model.commands[command_at(command_accept_edge_of_tag[tags[i]])];
        $display("%s: v%0d command at edge %0d, done at edge %0d", label, command.register_number,
                 command.accept_edge - start, command.done_edge - start);
        if (command.done_edge < 0) begin
          model.fail($sformatf("%s: no done for v%0d", label, command.register_number));
        end else if (previous != null && command.done_edge <= previous.done_edge) begin
          model.fail($sformatf("%s: done of v%0d at edge %0d, not after the done of v%0d at edge %0d", label,
                               command.register_number, command.done_edge - start,
                               previous.register_number, previous.done_edge - start));
        end
        previous = command;
      end
    endfunction

    task automatic run_test(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "reset_clk": test_reset_clk();
        "write_reset": test_write_reset();
        "reset_axi": test_reset_axi();
        "read_phases": test_read_phases();
        "back_to_back": test_back_to_back();
        "sparse": test_sparse();
        "done_backpressure": test_done_backpressure();
        "misuse": test_misuse();
        "counters": test_counters();
        "source_reads": test_source_reads();
        "overlap": test_overlap();
        "cases": test_cases();
        "credits": test_credits();
        "completion": test_completion();
        "priority": test_priority();
        "empty_writes": test_empty_writes();
        default: model.fail($sformatf("unknown test %s", name));
      endcase
    endtask
